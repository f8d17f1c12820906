Pull-in range of the Costas loop (run model-pull-in)
=====================================================

Question: from which carrier offset do the loops lock with the model
document's plant? The specification asked the laser's coarse control for
"about 1.5 MHz"; this run measures that figure and the one that replaces it.

Command, on the model as committed with ``model/pull_in.py``::

    cd model
    python3 pull_in.py --seeds 32 --jobs 3 1.5
    python3 pull_in.py --seeds 16 --jobs 3 1.2

Each offset ran at both signs and at symbol-rate offsets of 0, +1,000 and
-1,000 ppm, with the given number of seeds each (seeds 100 up): 12 dB,
10 kHz combined linewidth, 500 Hz per LSB, three cycles of laser delay,
random carrier and timing phase, default gains and block length, 12,000
windows a run. A run is locked when the case generator's lock criterion
holds (300 windows with timing error under 0.25 sample and phase error,
modulo half a turn, under 0.3 rad); decision errors are counted from the
lock window, with the BPSK sign ambiguity taken out. The runs repeat
exactly: the seeds fix every random draw.

.. list-table::
   :header-rows: 1

   * - carrier offset
     - symbol-rate offset
     - runs
     - not locked
     - locked, with decision errors
   * - +-1.5 MHz
     - 0 ppm
     - 64
     - 0
     - 0
   * - +-1.5 MHz
     - +1,000 ppm
     - 64
     - 1 (-1.5 MHz, seed 123)
     - 0
   * - +-1.5 MHz
     - -1,000 ppm
     - 64
     - 1 (-1.5 MHz, seed 114)
     - 0
   * - +-1.2 MHz
     - 0 ppm
     - 32
     - 0
     - 0
   * - +-1.2 MHz
     - +1,000 ppm
     - 32
     - 0
     - 0
   * - +-1.2 MHz
     - -1,000 ppm
     - 32
     - 0
     - 0

The latest lock window was 833 at 1.5 MHz and 869 at 1.2 MHz. So 1.5 MHz
is not a safe bound: 2 of 192 runs never locked within 12,000 windows.
From 1.2 MHz all 96 runs locked, with no decision error after lock. The
specification (Loop constants and defaults), the model document (Costas
loop) and the README now ask for 1.2 MHz. The bound of about 1.7 MHz from
the loop delay is unchanged. Not run: offsets between 1.2 and 1.5 MHz,
other linewidths, laser delays or gains.
