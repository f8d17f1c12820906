Strict antenna deck on the GDS of signoff-make
==============================================

The LEF abstracts of the seven SRAMs carry no antenna gate area, so the
router's check_antennas sees nothing behind their input pins. The kit's
KLayout antenna deck (section 7.1, Antenna Rules) does see the gates, but it
decides once per net whether a diode protects it, on the net as the whole
metal stack connects it, and the source or drain of the net's own driver
counts as that diode. A stub on the lower metals from an SRAM input that
reaches its driver only over a higher metal is charged alone while the upper
metal is etched, yet both checks pass it.

We ran ``scripts/antenna_strict.sh`` on the routed GDS of run
``signoff-make`` (commit 6c79be1, ``build/flow/final.gds`` of that clone).
It finds one net, an input of the FIFO RAM, at a ratio of 202.40. That is
over the limit of 200 but within the 220 that may stand, so the check passes.

The strict deck
---------------

The script builds the strict deck in its build folder at every run, with
four sed edits of the kit's deck from ``$PDK_ROOT``. Each edit must change
exactly one line of the kit's text, or the script fails before KLayout
starts.

.. list-table::
   :header-rows: 1

   * - kit's text
     - strict text
     - effect
   * - ``area(d) > 0.16 ? 1 : 0`` (has_diode)
     - ``0``
     - no net counts as protected for the whole stack, so every marker
       falls under Ant.b and Ant.d
   * - ``{ var => ...`` (per-layer net evaluation)
     - ``{ "d" => diode, var => ...``
     - each layer's evaluation also sees the diffusion joined so far
   * - ``area(#{var}) / area``
     - ``area(d) > 0.16 ? 0 : area(#{var}) / area``
     - a layer's area counts unless a diode is already joined at that layer
   * - ``script_dir = ...``
     - the kit's rule deck folder
     - the copy still finds the kit's rule values (Ant_b 200, Ant_d 20)

The deck writes every ratio of a net as values on each gate of the net, so
a marker's ratio is read from the cumulative value its rule compares:
``sum_m1_m4`` for Ant.b_Metal4, ``sum_v1_v2`` for Ant.d_Via2, and so on. A
ratio of up to 220 may stand on the metal rules' limit of 200. The via
rules get the same 10% (22 on their limit of 20). A marker without a
readable ratio (Ant.a, Ant.c and Ant.g to Ant.i give none) fails the check.

The run, 4 threads:

.. code-block:: text

   ANTENNA_GDS=<signoff-make clone>/build/flow/final.gds ANTENNA_BUILD=<scratch> \
     bash scripts/antenna_strict.sh
   klayout -b -r antenna_strict.drc -rd input=... -rd topcell=icecap_crx \
     -rd report=antenna_strict.lyrdb -rd threads=4 -rd log=deck.log

KLayout 0.30.8 took 31 min 31 s, of which the per-layer net evaluations
took about 22 minutes. An earlier run of the same deck (32 min 14 s)
gave the same report. The listing below was read from the report again with
the script's final text (``ANTENNA_REPORT``).

Result
------

.. code-block:: text

   rule                net  gates  location (um)                          ratio  verdict
   Ant.b_Metal4          1      2  (1955.89,145.99)-(1956.02,148.57)     202.40  stands (<= 220)
   Ant.b_Metal5          1      2  (1955.89,145.99)-(1956.02,148.57)     202.40  stands (<= 220)
   Ant.b_TopMetal1       1      2  (1955.89,145.99)-(1956.02,148.57)     202.40  stands (<= 220)
   Ant.b_TopMetal2       1      2  (1955.89,145.99)-(1956.02,148.57)     202.40  stands (<= 220)

   net  per-layer ratios
     1  m1 0.91 v1 0.36 m2 21.23 v2 0.18 m3 34.00 v3 0.18 m4 146.26 v4 0.18

   antenna_strict: 8 markers on 1 net, every ratio within the allowance

The eight markers are one net, with two gates, in four cumulative rules. The
rules are cumulative, so a net marked on Metal4 is marked again on every
layer above. There are no via markers, and no markers on the six bank SRAMs.

The two gates (0.13 um long, 0.201 um2 together) lie inside
``u_fifo_ram.u_sram`` (RM_IHPSG13_2P_256x32_c2_bm_bist, origin 1282.56 /
132.30 um, R0), just beside its pin A_DIN[30] at x 1955.57 to 1955.83 um on
the south edge. In the routed database that pin is on ``net21619``, driven
by ``place21620`` (sg13g2_buf_2 at 1727.52 / 287.28 um, above the RAM):

.. list-table::
   :header-rows: 1

   * - segment of net21619
     - layer
     - length (um)
   * - from the buffer up to y 277.62
     - Metal1 to Metal4
     - 10.5 on Metal4
   * - east along y 277.62 to x 1989.60, past the RAM's east edge
     - Metal5
     - 261.1
   * - south along x 1989.60 to y 131.04
     - Metal4
     - 146.6
   * - west under the RAM's south edge to x 1955.76
     - Metal3
     - 33.8
   * - up to the pin
     - Metal2
     - 1.4

The lengths fit the ratios. 146.6 um of 0.2 um Metal4 is 29.3 um2, or 146
times the gate area. The buffer's diffusion joins the gates only through the
Metal5 run, so the stub of Metal2 to Metal4 (ratio 202.40) hangs on the gates
alone until Metal5 is made. The kit's deck sees the buffer on the finished
net, takes the net as protected and applies Ant.e (20,000), which is why
sign-off's antenna check passes it.

.. list-table::
   :header-rows: 1

   * - check on the same layout
     - nets marked
     - worst ratio
   * - router, check_antennas on the final database
     - 0
     -
   * - kit's KLayout deck (sign-off's antenna check)
     - 0
     -
   * - strict deck
     - 1 (net21619, FIFO RAM A_DIN[30])
     - 202.40 on Metal4, stands

No net exceeds 220, so nothing in the flow was changed. The margin is small:
about 3.5 um2 more Metal4 on this stub (some 18 um of wire) would take it
over. If a later route does that, the usual fixes are an sg13g2_antennanp
placed beside the A_DIN[30] pin and tied to the net, which gives the stub a
diode from Metal1 up, or a layer jump close to the pin, so that the long run
down the RAM's east side is on the driver's side of the highest layer. The
router's repair_antennas will not place either, because the abstract gives
it no gate to protect.

Bad inputs
----------

The parsing part runs alone on an existing report when ``ANTENNA_REPORT``
names it. ``tests/cases/antenna_strict_over.lyrdb`` is written by hand: one
net at 231.4 on Metal2 and one at exactly 220.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``antenna_strict_over.lyrdb``
     - ``FAIL ratio: 231.40 on net 1 (Ant.b_Metal2), 1 of 2 nets over (at
       most 220 on a 200 limit)``, exit 1, the net at 220 listed as standing
   * - the same without the net at 231.4
     - passes, exit 0
   * - an Ant.a marker, or an Ant.b_Metal2 marker without ``sum_m1_m2``
     - ``FAIL unread: no ratio on 1 of 2 markers``, exit 1
   * - a truncated report, or none
     - ``FAIL report: ...``, exit 1
   * - a kit deck in which the has_diode text differs
     - ``FAIL deck: edit ... changes 0 lines``, exit 1, KLayout not started
   * - a file that is no GDS
     - ``FAIL klayout: exit 1``, exit 1
   * - a time limit of 10 s on the real GDS
     - ``FAIL klayout: stopped after 10 s``, exit 1

Not checked
-----------

The GDS carries no net names, so net21619 was found from the gates'
position beside the pin and from its routed lengths, which match the
per-layer ratios. The check is part of neither ``make signoff`` nor the own
checks. The kit's plain deck was not run again here, and its result above
is sign-off's. With no via markers, the 22 allowed on the via rules was not
put to use.
