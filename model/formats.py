from dataclasses import dataclass

# GEOMETRY
HYBRIDS = 24
SECTORS = 6
LAYERS = 4
CHIPS = 6
CHIP_STRIPS = 128
HYBRID_STRIPS = CHIPS * CHIP_STRIPS
SECTOR_SPAN = 16 * HYBRID_STRIPS  # sixteenths per hybrid
FRAME_CHARACTERS = 80
MAX_PAIRS = 31
COPY_LIMIT = 16
LAYER_RECORDS_MAX = 63

# LINK CHARACTERS
K_IDLE = 0xBC  # K28.5
K_EOF = 0xDC  # K28.6
K_ALIGN = 0x7C  # K28.3
CHIP_ID_BASE = 0xA0

# RECORD ORIGIN
ORIGIN_OWN = 0
ORIGIN_LEFT = 1
ORIGIN_RIGHT = 2

# SRAM CONTROL TYPES
CTRL_HEADER = 0
CTRL_TRAILER = 1
CTRL_RUN_START = 2
CTRL_RUN_END = 3

# OUTPUT WORD TYPES
WORD_CLUSTER = 0
WORD_TRACKLET = 1
WORD_EOF = 3

# MATCHER OUTPUT ENTRY KINDS
ENTRY_WORD = 0
ENTRY_END = 1
ENTRY_STATUS = 2


@dataclass(frozen=True)
class Flags:
    invalid_data: bool = False
    truncated: bool = False
    lost_sync: bool = False
    lost_lock: bool = False
    overflow: bool = False

    def bits(self):
        return (int(self.invalid_data) << 4 | int(self.truncated) << 3 | int(self.lost_sync) << 2
                | int(self.lost_lock) << 1 | int(self.overflow))

    @staticmethod
    def from_bits(value):
        return Flags(bool(value & 16), bool(value & 8), bool(value & 4), bool(value & 2),
                     bool(value & 1))

    def merged(self, other):
        return Flags.from_bits(self.bits() | other.bits())


def sector_of(hybrid):
    return hybrid // LAYERS


def layer_of(hybrid):
    return hybrid % LAYERS


def hybrid_of(sector, layer):
    return (sector % SECTORS) * LAYERS + layer


# CLUSTER RECORD
def record(origin, long_flag, position):
    assert 0 <= position < 1 << 14 and origin in (0, 1, 2)
    return origin << 15 | int(long_flag) << 14 | position


def record_fields(value):
    return value >> 15 & 3, bool(value >> 14 & 1), value & 0x3FFF


def extended_position(value):
    origin, _, position = record_fields(value)
    if origin == ORIGIN_LEFT:
        return position - SECTOR_SPAN
    if origin == ORIGIN_RIGHT:
        return position + SECTOR_SPAN
    return position


# SRAM WORDS
def sram_data(first, second=None):
    if second is None:
        return first << 17
    return 1 << 34 | first << 17 | second


def sram_header(frame, counts):
    assert len(counts) == LAYERS and all(0 <= count <= LAYER_RECORDS_MAX for count in counts)
    packed = 0
    for layer, count in enumerate(counts):
        packed |= count << 6 * layer
    return 1 << 35 | CTRL_HEADER << 33 | (frame >> 24 & 0xFF) << 25 | packed


def sram_trailer(frame, flags, missing):
    return 1 << 35 | CTRL_TRAILER << 33 | flags.bits() << 28 | missing << 24 | frame & 0xFFFFFF


def sram_run_start(first):
    return 1 << 35 | CTRL_RUN_START << 33 | first & 0xFFFFFFFF


def sram_run_end(flags, missing, count):
    assert flags.overflow and 1 <= count < 1 << 24
    return 1 << 35 | CTRL_RUN_END << 33 | flags.bits() << 28 | missing << 24 | count


# OUTPUT WORDS
def word_cluster(sector, layer, long_flag, position):
    return WORD_CLUSTER << 30 | sector << 27 | layer << 25 | int(long_flag) << 24 | position


def word_tracklet(x0, slope, y):
    assert -128 <= slope <= 127 and -128 <= y <= 127 and 0 <= x0 < 1 << 14
    return WORD_TRACKLET << 30 | x0 << 16 | (slope & 0xFF) << 8 | y & 0xFF


def word_eof(sector, flags, missing, frame):
    return WORD_EOF << 30 | sector << 27 | flags.bits() << 22 | missing << 18 | frame & 0xFFFF


# MATCHER OUTPUT ENTRIES
def entry_word(word):
    return ENTRY_WORD << 34 | word


def entry_end(frame):
    return ENTRY_END << 34 | frame & 0xFFFFFFFF


def entry_status(count, flags, missing):
    return ENTRY_STATUS << 34 | count << 9 | flags.bits() << 4 | missing
