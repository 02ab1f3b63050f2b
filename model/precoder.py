from dataclasses import dataclass

# EXTERNAL FORMATS
COEFFICIENT_FRACTION = 14
TRACKER_EXTRA = 7
ONE = 1 << COEFFICIENT_FRACTION


class RefreshError(Exception):
    """A refresh stopped without a commit."""


class SingularError(RefreshError):
    pass


class OverflowError_(RefreshError):
    pass


# INTEGER HELPERS

def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_half_up(value, dropped):
    if dropped == 0:
        return value
    return (value + (1 << (dropped - 1))) >> dropped


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cneg(a):
    return (-a[0], -a[1])


def pack_complex(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def unpack_complex(word, bits):
    return (to_signed(word, bits), to_signed(word >> bits, bits))


# SYMBOL STREAM

def partition_output(coefficients, symbols):
    """One output beat of every beam.

    coefficients[b][k] is the 2x2 block P(b,k) of complex 16-bit values and
    symbols[k] is (xH, xV) of input beam k, complex 10-bit values.
    """
    outputs = []
    for b in range(8):
        beam = []
        for row in range(2):
            accumulator = (0, 0)
            for k in range(8):
                for column in range(2):
                    product = cmul(coefficients[b][k][row][column], symbols[k][column])
                    accumulator = cadd(accumulator, product)
            assert fits(accumulator[0], 31) and fits(accumulator[1], 31)
            beam.append(tuple(saturate(round_half_up(part, 14), 12) for part in accumulator))
        outputs.append(tuple(beam))
    return outputs


def pack_symbol_beat(pair):
    """{V_Q, V_I, H_Q, H_I}, 10 bits each."""
    return (pack_complex(pair[1], 10) << 20) | pack_complex(pair[0], 10)


def pack_output_beat(pair):
    """{V_Q, V_I, H_Q, H_I}, 12 bits each."""
    return (pack_complex(pair[1], 12) << 24) | pack_complex(pair[0], 12)


# DEPOLARIZATION TRACKER

class DepolarizationTracker:
    """D(k) of eight beams in 23-bit fields with 21 fraction bits."""

    FIELD_BITS = 16 + TRACKER_EXTRA

    def __init__(self):
        self.valid = [False] * 8
        self.state = [[(0, 0)] * 4 for _ in range(8)]

    def report(self, beam, elements, shift):
        aligned = [(part[0] << TRACKER_EXTRA, part[1] << TRACKER_EXTRA) for part in elements]
        if not self.valid[beam]:
            self.state[beam] = aligned
            self.valid[beam] = True
            return
        updated = []
        for old, new in zip(self.state[beam], aligned):
            field = tuple(o + ((n - o) >> shift) for o, n in zip(old, new))
            assert fits(field[0], self.FIELD_BITS) and fits(field[1], self.FIELD_BITS)
            updated.append(field)
        self.state[beam] = updated

    def readback(self, beam):
        """Elements R00, R01, R10, R11 as complex 16-bit values."""
        if not self.valid[beam]:
            return [(ONE, 0), (0, 0), (0, 0), (ONE, 0)]
        return [tuple(saturate(round_half_up(part, TRACKER_EXTRA), 16) for part in element)
                for element in self.state[beam]]


# STREAM CHECKS

class StreamChecks:
    """The input stage's checks, one beat at a time.

    beat() gives True for a beat in error, False for a good one and None for
    one that is discarded, after reset or after a vector that held an error,
    until a beat carries beam 0.
    """

    def __init__(self):
        self.position = 0
        self.set_number = None
        self.broken = False
        self.waiting = True

    def beat(self, beam, set_number, last):
        if self.waiting:
            if beam != 0:
                return None
            self.waiting = False
        if self.position == 0:
            self.set_number = set_number
            self.broken = False
        error = beam != self.position or set_number != self.set_number or last != (self.position == 7)
        self.broken |= error
        self.position = (self.position + 1) % 8
        if self.position == 0 and self.broken:
            self.waiting = True
        return error


def stream_errors_of(beats):
    """STREAM_ERRORS after a stream of (beam, set, last) beats from reset."""
    checks = StreamChecks()
    count = StreamErrorCount()
    for beam, set_number, last in beats:
        count.step(beat_in_error=bool(checks.beat(beam, set_number, last)))
    return count.read()


# STREAM ERROR COUNT

class StreamErrorCount:
    """STREAM_ERRORS (0x00B), added by the register ECO of release 1.2.

    One step is one clock edge: a beat in error counted at it, a clearing
    write taking effect at it, or both, in which case the beat counts after
    the clear.
    """

    LIMIT = 0xFFFF

    def __init__(self):
        self.count = 0

    def step(self, beat_in_error=False, clear=False):
        if clear:
            self.count = 0
        if beat_in_error:
            self.count = min(self.count + 1, self.LIMIT)

    def read(self):
        return self.count


# UPDATE ENGINE

@dataclass(frozen=True)
class EngineFormat:
    field_bits: int = 21        # matrix element, I or Q
    fraction: int = 17          # of a matrix element
    reciprocal_integer: int = 4  # integer bits of 1/det, sign excluded

    @property
    def reciprocal_fraction(self):
        return self.field_bits - 1 - self.reciprocal_integer

    @property
    def floor(self):
        """Largest |det|^2, as an integer with 2F fraction bits, that is singular."""
        return 1 << (2 * self.fraction - 2 * self.reciprocal_integer)


DEFAULT_FORMAT = EngineFormat()


class Engine:
    """Block Gauss-Jordan inversion and the final pass, in program order."""

    def __init__(self, fmt=DEFAULT_FORMAT):
        self.fmt = fmt
        self.log = []

    # checked values
    def check(self, value, what):
        if not (fits(value[0], self.fmt.field_bits) and fits(value[1], self.fmt.field_bits)):
            raise OverflowError_(what)
        return value

    def round_field(self, value, dropped, what):
        rounded = (round_half_up(value[0], dropped), round_half_up(value[1], dropped))
        return self.check(rounded, what)

    # 2x2 inverse
    def reciprocal(self, elements, scale, what):
        """1/det of a 2x2 block, times scale (14 fraction bits), and the adjugate."""
        fmt = self.fmt
        a, b, c, d = elements
        det = self.round_field(cadd(cmul(a, d), cneg(cmul(b, c))), fmt.fraction, what + " det")
        magnitude = det[0] * det[0] + det[1] * det[1]
        if magnitude <= fmt.floor:
            raise SingularError(what)
        shift = fmt.fraction + fmt.reciprocal_fraction
        parts = []
        for part in (det[0], -det[1]):
            quotient = (abs(part) << shift) // magnitude
            assert quotient < (1 << (fmt.field_bits - 1))
            parts.append(-quotient if part < 0 else quotient)
        inverse = tuple(parts)
        if scale is not None:
            inverse = self.round_field(cmul(inverse, (scale, 0)), COEFFICIENT_FRACTION, what + " scaled 1/det")
        return inverse

    def block_inverse(self, elements, scale, what):
        """Elements 00, 01, 10, 11 of the inverse of a 2x2 block, rounded to the field."""
        a, b, c, d = elements
        inverse = self.reciprocal(elements, scale, what)
        dropped = self.fmt.reciprocal_fraction
        return [
            self.round_field(cmul(d, inverse), dropped, what + " inverse"),
            self.round_field(cneg(cmul(b, inverse)), dropped, what + " inverse"),
            self.round_field(cneg(cmul(c, inverse)), dropped, what + " inverse"),
            self.round_field(cmul(a, inverse), dropped, what + " inverse"),
        ]

    # refresh
    def load(self, channel, alpha):
        """channel[i][j]: complex 16-bit values with 14 fraction bits."""
        shift = self.fmt.fraction - COEFFICIENT_FRACTION
        matrix = [[(value[0] << shift, value[1] << shift) for value in row] for row in channel]
        for i in range(16):
            matrix[i][i] = self.check((matrix[i][i][0] + (alpha << shift), matrix[i][i][1]), "load")
        return matrix

    def eliminate(self, matrix, k):
        """One pass with pivot block k; returns the new matrix."""
        fmt = self.fmt
        pivot = [matrix[2 * k][2 * k], matrix[2 * k][2 * k + 1],
                 matrix[2 * k + 1][2 * k], matrix[2 * k + 1][2 * k + 1]]
        inverse = self.block_inverse(pivot, None, "pivot %d" % k)
        scaled = [[None] * 16 for _ in range(2)]
        for m in range(2):
            for column in range(16):
                if column // 2 == k:
                    scaled[m][column] = inverse[2 * m + column % 2]
                    continue
                total = cadd(cmul(inverse[2 * m], matrix[2 * k][column]),
                             cmul(inverse[2 * m + 1], matrix[2 * k + 1][column]))
                scaled[m][column] = self.round_field(total, fmt.fraction, "pivot row %d" % k)
        result = [[None] * 16 for _ in range(16)]
        for row in range(16):
            if row // 2 == k:
                result[row] = list(scaled[row % 2])
                continue
            left = (matrix[row][2 * k], matrix[row][2 * k + 1])
            for column in range(16):
                if column // 2 == k:
                    base = (0, 0)
                else:
                    base = (matrix[row][column][0] << fmt.fraction, matrix[row][column][1] << fmt.fraction)
                total = cadd(base, cneg(cmul(left[0], scaled[0][column])))
                total = cadd(total, cneg(cmul(left[1], scaled[1][column])))
                result[row][column] = self.round_field(total, fmt.fraction, "pass %d" % k)
        return result

    def depolarization(self, depol, scale):
        """scale * inverse(D(k)) for every beam, rounded to the field."""
        shift = self.fmt.fraction - COEFFICIENT_FRACTION
        blocks = []
        for k in range(8):
            elements = [(value[0] << shift, value[1] << shift) for value in depol[k]]
            blocks.append(self.block_inverse(elements, scale, "depolarization %d" % k))
        return blocks

    def final(self, matrix, blocks):
        """coefficients[b][k][r][c], complex 16-bit, saturated."""
        dropped = 2 * self.fmt.fraction - COEFFICIENT_FRACTION
        coefficients = [[[[None] * 2 for _ in range(2)] for _ in range(8)] for _ in range(8)]
        for b in range(8):
            for k in range(8):
                for r in range(2):
                    for c in range(2):
                        total = cadd(cmul(matrix[2 * b + r][2 * k], blocks[k][c]),
                                     cmul(matrix[2 * b + r][2 * k + 1], blocks[k][2 + c]))
                        coefficients[b][k][r][c] = tuple(saturate(round_half_up(part, dropped), 16)
                                                         for part in total)
        return coefficients

    def refresh(self, channel, alpha, scale, depol):
        """Returns (status, coefficients); status is 'done', 'singular' or 'overflow'."""
        try:
            matrix = self.load(channel, alpha)
            for k in range(8):
                matrix = self.eliminate(matrix, k)
            blocks = self.depolarization(depol, scale)
            return "done", self.final(matrix, blocks)
        except SingularError as error:
            self.log.append("singular: %s" % error)
            return "singular", None
        except OverflowError_ as error:
            self.log.append("overflow: %s" % error)
            return "overflow", None


STATUS_BITS = {"done": 0x04, "singular": 0x20, "overflow": 0x40}


def coefficient_word(block, column):
    """{P[1][c]_Q, P[1][c]_I, P[0][c]_Q, P[0][c]_I}."""
    return (pack_complex(block[1][column], 16) << 32) | pack_complex(block[0][column], 16)
