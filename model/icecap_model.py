"""Bit-exact reference model of the Icecap-CRX receiver."""

import math
import pathlib
import re
from dataclasses import dataclass, field, replace

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "icecap_crx_pkg.sv"


def read_package(path=PACKAGE_PATH):
    """Integer localparams of the SystemVerilog package, by name."""
    text = path.read_text()
    values = {}
    pattern = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(text):
        literal = expression.strip().replace("_", "")
        sized = re.fullmatch(r"\d*'([dhb])([0-9a-fA-F]+)", literal)
        if sized:
            base = {"d": 10, "h": 16, "b": 2}[sized.group(1)]
            values[name] = int(sized.group(2), base)
        elif re.fullmatch(r"-?\d+", literal):
            values[name] = int(literal)
        elif re.fullmatch(r"[\w\s+\-*()]+", expression):
            values[name] = eval(expression, {"__builtins__": {}}, dict(values))
    return values


PKG = read_package()

W = PKG["SYMBOL_WIDTH"]
LANES = PKG["LANES"]
MU_WIDTH = PKG["MU_WIDTH"]
PERIOD_FRACTION = PKG["PERIOD_FRACTION"]
P_NOMINAL = PKG["P_NOMINAL"]
P_LIMIT = PKG["P_LIMIT"]
TIMING_DELAY = PKG["TIMING_DELAY"]
COSTAS_P_SHIFT = PKG["COSTAS_P_SHIFT"]
COSTAS_I_SHIFT = PKG["COSTAS_I_SHIFT"]
COSTAS_INTEGRATOR_WIDTH = PKG["COSTAS_INTEGRATOR_WIDTH"]
TIMING_P_SHIFT = PKG["TIMING_P_SHIFT"]
TIMING_I_SHIFT = PKG["TIMING_I_SHIFT"]
TIMING_INTEGRATOR_WIDTH = PKG["TIMING_INTEGRATOR_WIDTH"]
PHASE_WIDTH = PKG["PHASE_WIDTH"]
CORDIC_ITERATIONS = PKG["CORDIC_ITERATIONS"]
TUNE_WIDTH = PKG["TUNE_WIDTH"]

SPAN_LENGTH = 8 << PERIOD_FRACTION
PHASE_MODULUS = 1 << PHASE_WIDTH
HALF_TURN = PHASE_MODULUS >> 1
QUARTER_TURN = PHASE_MODULUS >> 2

CORDIC_ANGLES = [round(PHASE_MODULUS * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_ITERATIONS)]
COS_TABLE = [round(127 * math.cos(2 * math.pi * q / 512)) for q in range(512)]
SIN_TABLE = [round(127 * math.sin(2 * math.pi * q / 512)) for q in range(512)]

BLOCK_LENGTH_MIN = 64
BLOCK_LENGTH_MAX = 1024

# soft decision sign by release
# Release 1.1 negates every decision, so that it is positive for the symbol
# -1 (bit 1) as the FEC takes it.
SOFT_SIGN = {"1.0": 1, "1.1": -1}


@dataclass
class Config:
    costas_kp: int = PKG["COSTAS_KP_RESET"]
    costas_ki: int = PKG["COSTAS_KI_RESET"]
    timing_kp: int = PKG["TIMING_KP_RESET"]
    timing_ki: int = PKG["TIMING_KI_RESET"]
    block_length: int = PKG["BLOCK_LENGTH_RESET"]
    soft_shift: int = PKG["SOFT_SHIFT_RESET"]


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def interpolate(buffer, j, mu):
    c2 = buffer[j + 2] - buffer[j + 1] - buffer[j] + buffer[j - 1]
    c1 = 3 * buffer[j + 1] - buffer[j + 2] - buffer[j] - buffer[j - 1]
    c0 = buffer[j]
    t = (c1 * 64 + c2 * mu) >> 2
    a = c0 * 2048 + t * mu
    return saturate((a + (1 << (16 - W))) >> (17 - W), W)


@dataclass
class Span:
    index: int
    valid: bool
    tau: int
    period: int
    symbols: list
    tune: int
    strobe: int
    config: Config


class Receiver:
    """Front of the datapath: interpolator, timing loop and Costas loop, one span per call."""

    def __init__(self, config=None):
        self.config = replace(config) if config else Config()
        self.index = 0
        self.previous_i = [0] * 8
        self.previous_q = [0] * 8
        self.previous_valid = False
        self.tau = 0
        self.periods = []
        self.accumulator = 0
        self.integrator = 0
        self.tune = 0
        self.last_symbol = (0, 0)

    def update(self, **fields):
        self.config = replace(self.config, **fields)

    def step(self, valid, samples_i, samples_q):
        n = self.index
        if not valid:
            samples_i = [0] * 8
            samples_q = [0] * 8
        buffer_i = self.previous_i + list(samples_i)
        buffer_q = self.previous_q + list(samples_q)
        span_valid = valid and self.previous_valid
        config = self.config

        # NCO
        if n >= TIMING_DELAY:
            period = self.periods[n - TIMING_DELAY]
        else:
            period = P_NOMINAL
        tau = self.tau
        instants = [tau + k * period for k in range(LANES + 1)]
        count = sum(1 for k in range(LANES) if instants[k] < SPAN_LENGTH)
        self.tau = instants[count] - SPAN_LENGTH

        # interpolants
        symbols = []
        mids = []
        for k in range(count):
            u = instants[k]
            base = u >> PERIOD_FRACTION
            mu = (u >> (PERIOD_FRACTION - MU_WIDTH)) & 63
            w = u - (period >> 1)
            base_mid = w >> PERIOD_FRACTION
            mu_mid = (w >> (PERIOD_FRACTION - MU_WIDTH)) & 63
            symbols.append((interpolate(buffer_i, base + 6, mu), interpolate(buffer_q, base + 6, mu)))
            mids.append((interpolate(buffer_i, base_mid + 6, mu_mid), interpolate(buffer_q, base_mid + 6, mu_mid)))

        # Costas detector and PI filter
        strobe = 0
        if span_valid:
            error = 0
            for yi, yq in symbols:
                error += yq if yi >= 0 else -yq
            proportional = error * config.costas_kp
            integral = error * config.costas_ki
            self.integrator = saturate(self.integrator + integral, COSTAS_INTEGRATOR_WIDTH)
            self.tune = saturate((self.integrator >> COSTAS_I_SHIFT) + (proportional >> COSTAS_P_SHIFT), TUNE_WIDTH)
            strobe = 1

        # Gardner detector
        gardner = 0
        previous = self.last_symbol
        for (yi, yq), (mi, mq) in zip(symbols, mids):
            gardner += mi * (previous[0] - yi) + mq * (previous[1] - yq)
            previous = (yi, yq)
        self.last_symbol = previous
        if not span_valid:
            gardner = 0

        # timing PI filter
        proportional = gardner * config.timing_kp
        self.accumulator = saturate(self.accumulator + gardner * config.timing_ki, TIMING_INTEGRATOR_WIDTH)
        next_period = P_NOMINAL + (self.accumulator >> TIMING_I_SHIFT) + (proportional >> TIMING_P_SHIFT)
        self.periods.append(min(max(next_period, P_NOMINAL - P_LIMIT), P_NOMINAL + P_LIMIT))

        self.previous_i = list(samples_i)
        self.previous_q = list(samples_q)
        self.previous_valid = valid
        self.index += 1
        return Span(n, span_valid, tau, period, symbols, self.tune, strobe, config)


def cordic_angle(x, y):
    if x < 0:
        x, y, angle = -x, -y, HALF_TURN
    else:
        angle = 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_ANGLES[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_ANGLES[i]
    return angle % PHASE_MODULUS


@dataclass
class Block:
    start: int
    length: int
    theta: int = 0
    sigma: int = 0
    half_angle: int = 0


def estimate_blocks(symbols, block_length_of):
    """Viterbi-Viterbi estimates of every complete block.

    block_length_of(g) gives the BLOCK_LENGTH setting in force when symbol g
    enters the estimator.
    """
    blocks = []
    start = 0
    while True:
        length = block_length_of(start)
        if not BLOCK_LENGTH_MIN <= length <= BLOCK_LENGTH_MAX:
            raise ValueError(f"block length {length} out of range")
        if start + length > len(symbols):
            break
        sum_real = 0
        sum_imaginary = 0
        for yi, yq in symbols[start:start + length]:
            sum_real += yi * yi - yq * yq
            sum_imaginary += 2 * yi * yq
        magnitude = max(abs(sum_real), abs(sum_imaginary))
        shift = max(0, magnitude.bit_length() - 14)
        angle = cordic_angle(sum_real >> shift, sum_imaginary >> shift)
        block = Block(start, length, half_angle=angle >> 1)
        empty = sum_real == 0 and sum_imaginary == 0
        if blocks:
            previous = blocks[-1]
            step = ((block.half_angle - previous.theta + QUARTER_TURN) % HALF_TURN) - QUARTER_TURN
            if empty:
                step = 0
            block.theta = (previous.theta + step) % PHASE_MODULUS
            reciprocal = (1 << 20) // (previous.length + length)
            block.sigma = (step * reciprocal) >> 8
        elif empty:
            block.theta = 0
        else:
            nearest = ((block.half_angle + QUARTER_TURN) % HALF_TURN) - QUARTER_TURN
            block.theta = nearest % PHASE_MODULUS
        blocks.append(block)
        start += length
    return blocks


def derotate(symbols, blocks, soft_shift, release="1.0"):
    """Soft decisions of every symbol whose estimates are complete."""
    shift = W + soft_shift
    sign = SOFT_SIGN[release]
    decisions = []
    for b, block in enumerate(blocks):
        for index in range(block.length):
            centre_offset = 2 * index + 1 - block.length
            if centre_offset < 0:
                sigma = block.sigma
            elif b + 1 < len(blocks):
                sigma = blocks[b + 1].sigma
            else:
                return decisions
            phi = (block.theta + ((centre_offset * sigma + 2048) >> 12)) % PHASE_MODULUS
            q = ((phi + 16) >> 5) % 512
            yi, yq = symbols[block.start + index]
            r = yi * COS_TABLE[q] + yq * SIN_TABLE[q]
            decisions.append(sign * min(max((r + (1 << (shift - 1))) >> shift, -7), 7))
    return decisions


def pack_words(decisions):
    words = []
    for v in range(len(decisions) // 8):
        word = 0
        for k in range(8):
            word |= (decisions[8 * v + k] & 0xF) << (4 * k)
        words.append(word)
    return words


@dataclass
class Result:
    spans: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    symbol_spans: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    decisions: list = field(default_factory=list)
    words: list = field(default_factory=list)


def back_end(spans, soft_shift, release="1.0"):
    """Block estimator and derotator over the symbol stream of the given spans."""
    result = Result(spans=spans)
    block_lengths = []
    for span in spans:
        for symbol in span.symbols:
            result.symbols.append(symbol)
            result.symbol_spans.append(span.index)
            block_lengths.append(span.config.block_length)
    result.blocks = estimate_blocks(result.symbols, lambda g: block_lengths[g])
    result.decisions = derotate(result.symbols, result.blocks, soft_shift, release)
    result.words = pack_words(result.decisions)
    return result


def run(windows, config=None, changes=None, release="1.0"):
    """Open-loop run over a list of windows (valid, samples_i, samples_q).

    changes maps a span index to the configuration fields that are in force
    from that span on.
    """
    receiver = Receiver(config)
    changes = changes or {}
    soft_shift = receiver.config.soft_shift
    spans = []
    for n, (valid, samples_i, samples_q) in enumerate(windows):
        if n in changes:
            if changes[n].get("soft_shift", soft_shift) != soft_shift:
                raise ValueError("SOFT_SHIFT can only change between segments")
            receiver.update(**changes[n])
        spans.append(receiver.step(valid, samples_i, samples_q))
    return back_end(spans, soft_shift, release)
