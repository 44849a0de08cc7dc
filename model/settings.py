import copy
from dataclasses import dataclass, field

from .formats import HYBRIDS

ROUTE_BINS = 12

# REGISTER ADDRESSES
ADDRESS_COMMIT = 0x0005
ADDRESS_SKEW = 0x000B
ADDRESS_CLUSTER_MAX = 0x0100
ADDRESS_BAND = 0x0101
ADDRESS_ROUTE = 0x0200

# matcher registers from 0x0110 in this order, with their widths
MATCH_REGISTERS = (("dx_window", 7), ("uv_window", 12), ("y_window", 12), ("ku", 16),
                   ("kv", 16), ("su", 12), ("sv", 12))
ADDRESS_MATCH = 0x0110


@dataclass
class Settings:
    cluster_max: int = 16
    band: int = 512
    route: list = field(default_factory=lambda: [[7] * ROUTE_BINS for _ in range(HYBRIDS)])
    dx_window: int = 96
    uv_window: int = 320
    y_window: int = 24
    ku: int = 21845
    kv: int = 43691
    su: int = 512
    sv: int = 512

    def write(self, address, value):
        """Apply one staged register write. Returns False for an address that is not staged."""
        if address == ADDRESS_CLUSTER_MAX:
            self.cluster_max = value & 0x1F
        elif address == ADDRESS_BAND:
            self.band = value & 0x7FF
        elif ADDRESS_MATCH <= address < ADDRESS_MATCH + len(MATCH_REGISTERS):
            name, width = MATCH_REGISTERS[address - ADDRESS_MATCH]
            setattr(self, name, value & (1 << width) - 1)
        elif ADDRESS_ROUTE <= address < ADDRESS_ROUTE + 16 * HYBRIDS:
            hybrid, bin_index = divmod(address - ADDRESS_ROUTE, 16)
            if bin_index >= ROUTE_BINS:
                return False
            self.route[hybrid][bin_index] = value & 7
        else:
            return False
        return True

    def copy(self):
        return copy.deepcopy(self)


class Timeline:
    """Active settings per frame number, from the register writes and their commits."""

    def __init__(self, writes=()):
        self.banks = [(0, Settings())]
        staged = Settings()
        for _, address, value in sorted(writes, key=lambda item: item[0]):
            if address == ADDRESS_COMMIT:
                first = value & 0xFFFFFFFF
                assert first > self.banks[-1][0], "commits must name increasing frames"
                self.banks.append((first, staged.copy()))
            elif address == ADDRESS_SKEW:
                pass
            else:
                staged.write(address, value)

    def at(self, frame):
        active = self.banks[0][1]
        for first, settings in self.banks:
            if frame >= first:
                active = settings
        return active
