# ============================================================================
# words.py: link, register, report and case file word formats
# ============================================================================

from dataclasses import dataclass

from .tables import to_signed

STREAMS = 8
PARTITIONS = 4

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID_VALUE = 0x50524402

REG_ID = 0x000
REG_CTRL = 0x004
REG_COMMIT = 0x008
REG_STATUS = 0x00C
REG_IRQ_STATUS = 0x010
REG_IRQ_ENABLE = 0x014
REG_DROPPED = 0x018
REG_PRACH_CFG = 0x020
REG_PRACH_ROOT = 0x024
REG_PRACH_THR = 0x028
REG_PUCCH_THR = 0x02C
REG_PUCCH_HOP0 = 0x030
REG_PUCCH_HOP1 = 0x034
REG_PRACH_ROT = 0x038
REG_PRACH_MIN = 0x03C
REG_BANK_ADDR = 0x080
REG_BANK_LO = 0x084
REG_BANK_HI = 0x088


def reg_pucch_prb(slot):
    return 0x040 + 0x10 * slot


def reg_pucch_cov0(slot):
    return 0x044 + 0x10 * slot


def reg_pucch_cov1(slot):
    return 0x048 + 0x10 * slot


STATUS_CLK_UP = 0
STATUS_COPYING = 1
STATUS_JOIN = 2
STATUS_OVERFLOW = 3
STATUS_PENDING = 4
STATUS_EPOCH = 5

IRQ_OVERFLOW = 0
IRQ_JOIN = 1
IRQ_COPY_DONE = 2


# Bits that hold a field. Other bits of a register read 0.
REGISTER_MASKS = {
    REG_CTRL:       0x00000001,
    REG_PRACH_CFG:  0x07FFFFF7,
    REG_PRACH_ROOT: 0x0000FFFF,
    REG_PRACH_THR:  0x0000FFFF,
    REG_PUCCH_THR:  0xFFFFFFFF,
    REG_PUCCH_HOP0: 0xFFFFFFFF,
    REG_PUCCH_HOP1: 0x00FFFFFF,
    REG_PRACH_ROT:  0x00007F7F,
    REG_PRACH_MIN:  0x0000FFFF,
    REG_IRQ_ENABLE: 0x00000007,
    REG_BANK_ADDR:  0x000000FF,
    REG_BANK_LO:    0xFFFFFFFF,
}
for _slot in range(4):
    REGISTER_MASKS[reg_pucch_prb(_slot)] = 0x00FFFF7F
    REGISTER_MASKS[reg_pucch_cov0(_slot)] = 0x7F7F7F7F
    REGISTER_MASKS[reg_pucch_cov1(_slot)] = 0x007F7F7F

CONFIG_REGISTERS = [REG_CTRL] + [a for a in range(0x020, 0x080, 4) if a in REGISTER_MASKS]


def prach_cfg_word(occasions, two_roots, start, length, ncs, zones):
    return ((occasions & 3) | (int(two_roots) << 2) | ((start & 0xF) << 4)
            | ((length & 0xF) << 8) | ((ncs & 0xFF) << 12) | ((zones & 0x7F) << 20))


def pucch_prb_word(enable, format1, m0, two_bits, start, length, base):
    return (int(enable) | (int(format1) << 1) | ((m0 & 0xF) << 2) | (int(two_bits) << 6)
            | ((start & 0xF) << 8) | ((length & 0xF) << 12) | ((base & 0xFF) << 16))


def hop_words(offsets):
    """PUCCH_HOP0 and PUCCH_HOP1 for the 14 offsets h[0] to h[13]."""
    hop0 = sum((offsets[l] & 0xF) << (4 * l) for l in range(8))
    hop1 = sum((offsets[l] & 0xF) << (4 * (l - 8)) for l in range(8, 14))
    return hop0, hop1


def prach_rot_word(constants):
    """PRACH_ROT from the drift constants c_0 and c_1."""
    return (constants[0] & 0x7F) | ((constants[1] & 0x7F) << 8)


def cover_words(covers):
    """PUCCH_COV0 and PUCCH_COV1 from the differences c_0 to c_6."""
    covers = list(covers) + [0] * (7 - len(covers))
    cov0 = sum((covers[n] & 0x7F) << (8 * n) for n in range(4))
    cov1 = sum((covers[n] & 0x7F) << (8 * (n - 4)) for n in range(4, 7))
    return cov0, cov1


# ----------------------------------------------------------------------------
# Sequence bank
# ----------------------------------------------------------------------------

def bank_word(samples):
    """Pack up to four (I, Q) pairs of s8 into one 64-bit bank word."""
    word = 0
    for j, (i_part, q_part) in enumerate(samples):
        word |= (((i_part & 0xFF) << 8) | (q_part & 0xFF)) << (16 * j)
    return word


def bank_samples(word):
    return [(to_signed(word >> (16 * j + 8), 8), to_signed(word >> (16 * j), 8))
            for j in range(4)]


def sequence_words(sequence):
    """Bank words of a root (35 words) or base sequence (3 words)."""
    return [bank_word(sequence[k:k + 4]) for k in range(0, len(sequence), 4)]


# ----------------------------------------------------------------------------
# Sample beats
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    first: int
    occasion: int
    symbol: int
    data: int
    last: int = 0

    def stream(self, s):
        """(I, Q) of stream s. I sits in the upper ten bits of the field."""
        field = (self.data >> (20 * s)) & 0xFFFFF
        return to_signed(field >> 10, 10), to_signed(field, 10)


def pack_data(samples):
    """smp_data from eight (I, Q) pairs of s10."""
    data = 0
    for s, (i_part, q_part) in enumerate(samples):
        data |= (((int(i_part) & 0x3FF) << 10) | (int(q_part) & 0x3FF)) << (20 * s)
    return data


def beat_line(beat):
    word = ((beat.last << 167) | (beat.first << 166) | (beat.occasion << 164)
            | (beat.symbol << 160) | beat.data)
    return "%042x" % word


def parse_beat(line):
    word = int(line, 16)
    return Beat((word >> 166) & 1, (word >> 164) & 3, (word >> 160) & 0xF,
                word & ((1 << 160) - 1), (word >> 167) & 1)


# ----------------------------------------------------------------------------
# APB operations
# ----------------------------------------------------------------------------

OP_WRITE = 1
OP_READ = 2
OP_COMMIT = 3
OP_POLL = 4        # read until the bits under data[31:16] equal data[15:0]
OP_ALONGSIDE = 5   # the symbol's later operations run beside the link


@dataclass
class ApbOp:
    symbol: int
    op: int
    address: int
    data: int


def apb_line(op):
    word = (op.symbol << 48) | (op.op << 44) | (op.address << 32) | op.data
    return "%014x" % word


def parse_apb(line):
    word = int(line, 16)
    return ApbOp((word >> 48) & 0xFF, (word >> 44) & 0xF, (word >> 32) & 0xFFF,
                 word & 0xFFFFFFFF)


# ----------------------------------------------------------------------------
# Metric stream
# ----------------------------------------------------------------------------

KIND_PRACH = 1
KIND_PUCCH = 2


def metric_header(kind, epoch, group, root, symbol):
    return ((kind << 30) | (epoch << 29) | ((group & 3) << 27) | ((root & 1) << 26)
            | ((symbol & 0xF) << 22))


def metric_line(last, data):
    return "%09x" % ((last << 32) | (data & 0xFFFFFFFF))


def parse_metric(line):
    word = int(line, 16)
    return (word >> 32) & 1, word & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

REPORT_PRACH = 1
REPORT_FORMAT0 = 2
REPORT_FORMAT1 = 3


def spine_field(value):
    """Bits 33 to 2 of a spine sum, as carried in a report."""
    return (value >> 2) & 0xFFFFFFFF


def prach_report(occasion, symbol, index, advance, metric):
    return ((REPORT_PRACH << 62) | (occasion << 60) | (symbol << 56)
            | ((index & 0x3F) << 50) | ((advance & 0xFF) << 42) | spine_field(metric))


def pucch_report(format1, slot, symbol, dtx, value, hypothesis, energy):
    kind = REPORT_FORMAT1 if format1 else REPORT_FORMAT0
    return ((kind << 62) | (slot << 60) | (symbol << 56) | (int(dtx) << 55)
            | ((value & 3) << 53) | ((hypothesis & 0xF) << 49) | spine_field(energy))


def report_fields(word):
    """Decode a report word into a dict, for messages and tests."""
    kind = word >> 62
    fields = {"kind": kind, "group": (word >> 60) & 3, "symbol": (word >> 56) & 0xF,
              "metric": to_signed(word, 32)}
    if kind == REPORT_PRACH:
        fields["index"] = (word >> 50) & 0x3F
        fields["advance"] = (word >> 42) & 0xFF
    else:
        fields["dtx"] = (word >> 55) & 1
        fields["value"] = (word >> 53) & 3
        fields["hypothesis"] = (word >> 49) & 0xF
    return fields


def report_line(word):
    return "%016x" % word
