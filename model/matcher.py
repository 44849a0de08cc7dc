from bisect import bisect_right
from dataclasses import dataclass

from .formats import ORIGIN_OWN, extended_position, record_fields

BIN_SIZE = 256
BINS = 64
EXTENDED_LOW = -2048

# loop cost in mclk cycles
FRAME_CYCLES = 4
X0_CYCLES = 5
X3_CYCLES = 7


@dataclass(frozen=True)
class Tracklet:
    x0: int
    slope: int
    y: int
    x0_index: int
    x3_index: int
    u_index: int
    v_index: int


class LayerStore:
    def __init__(self, records):
        self.records = list(records)
        self.positions = [extended_position(value) for value in self.records]
        assert self.positions == sorted(self.positions), "store out of order"
        bins = [position - EXTENDED_LOW >> 8 for position in self.positions]
        self.bin_start = [0] * (BINS + 1)
        index = 0
        for bin_index in range(BINS + 1):
            while index < len(bins) and bins[index] < bin_index:
                index += 1
            self.bin_start[bin_index] = index

    def start_of(self, position):
        """First store index of the bin that holds position."""
        bin_index = position - EXTENDED_LOW >> 8
        return self.bin_start[min(max(bin_index, 0), BINS)]

    def end_of(self, position):
        """Index after the last record at or below position."""
        return bisect_right(self.positions, position)

    def bin_end_of(self, position):
        """Index after the last record of the bin that holds position."""
        bin_index = (position - EXTENDED_LOW >> 8) + 1
        return self.bin_start[min(max(bin_index, 0), BINS)]

    def bin_span(self, low, high):
        """Records of the bins from the one that holds low to the one that holds high."""
        return self.bin_end_of(high) - self.start_of(low)


def saturate(value, low=-128, high=127):
    return min(max(value, low), high)


def match_frame(layers, settings):
    """Tracklets of one sector frame in loop order and the loop cost in mclk cycles."""
    stores = [LayerStore(records) for records in layers]
    x0_store, u_store, v_store, x3_store = stores
    dx_window = settings.dx_window
    uv_window = settings.uv_window
    tracklets = []
    cycles = FRAME_CYCLES

    for x0_index, value in enumerate(x0_store.records):
        origin, _, x0_position = record_fields(value)
        if origin != ORIGIN_OWN:
            continue
        x0 = x0_store.positions[x0_index]

        # x3 scan and loop cost
        first = x3_store.start_of(x0 - dx_window)
        last = x3_store.end_of(x0 + dx_window)
        cycles += X0_CYCLES + X3_CYCLES * x3_store.bin_span(x0 - dx_window, x0 + dx_window)
        for x3_index in range(first, last):
            x3 = x3_store.positions[x3_index]
            dx = x3 - x0
            if abs(dx) > dx_window:
                continue
            pu = x0 + (dx * settings.ku >> 16)
            pv = x0 + (dx * settings.kv >> 16)
            cycles += (u_store.bin_span(pu - uv_window, pu + uv_window)
                       * v_store.bin_span(pv - uv_window, pv + uv_window))

            # candidates
            u_list = [(index, (u - pu) * settings.su >> 10)
                      for index, u in enumerate(u_store.positions) if abs(u - pu) <= uv_window]
            v_list = [(index, (pv - v) * settings.sv >> 10)
                      for index, v in enumerate(v_store.positions) if abs(v - pv) <= uv_window]
            best = None
            for u_index, yu in u_list:
                for v_index, yv in v_list:
                    distance = abs(yu - yv)
                    if distance <= settings.y_window:
                        key = (distance, u_index, v_index)
                        if best is None or key < best[0]:
                            best = (key, yu, yv)
            if best is not None:
                (_, u_index, v_index), yu, yv = best
                tracklets.append(Tracklet(x0_position, dx, saturate(yu + yv >> 1), x0_index,
                                          x3_index, u_index, v_index))

    return tracklets, cycles
