from dataclasses import dataclass

PIECE_STRIPS = 6
WEIGHT_SUM_MAX = PIECE_STRIPS * 127  # 762
MOMENT_MAX = sum(range(PIECE_STRIPS)) * 127  # 1905

# RECIPROCAL TABLE
# Entry W holds ceil(2^(L + 16) / W) with L the bit length of W, which lies in 2^16 + 1 to 2^17
# and fits 18 bits. With N = 32 M + W below 2^16, (N * entry) >> (L + 17) equals
# floor(N / (2 W)) exactly, because the entry error times N stays below 2^(L + 17).
RECIPROCAL_ENTRIES = 1024
RECIPROCAL_BITS = 18


def reciprocal_entry(weight_sum):
    if weight_sum == 0:
        return 0
    length = weight_sum.bit_length()
    return -(-(1 << length + 16) // weight_sum)


RECIPROCAL_TABLE = [reciprocal_entry(weight_sum) for weight_sum in range(RECIPROCAL_ENTRIES)]


def offset_exact(moment, weight_sum):
    """16 M / W rounded half up, the rule of the specification."""
    return (32 * moment + weight_sum) // (2 * weight_sum)


def offset_reciprocal(moment, weight_sum):
    numerator = 32 * moment + weight_sum
    assert numerator < 1 << 16
    shift = weight_sum.bit_length() + 17
    return numerator * RECIPROCAL_TABLE[weight_sum] >> shift


@dataclass(frozen=True)
class Cluster:
    first_strip: int
    strips: int
    position: int
    long_flag: bool


def piece_centroid(first_strip, pulses):
    strips = len(pulses)
    assert 1 <= strips <= PIECE_STRIPS
    weights = [max(pulse, 0) for pulse in pulses]
    weight_sum = sum(weights)
    moment = sum(index * weight for index, weight in enumerate(weights))
    if weight_sum == 0:
        offset = 16 * (strips - 1 >> 1)
    else:
        offset = offset_reciprocal(moment, weight_sum)
    offset = min(offset, 16 * (strips - 1))
    return Cluster(first_strip, strips, 16 * first_strip + offset, strips >= 4)


def runs_of(hits):
    runs = []
    for strip, pulse in hits:
        if runs and strip == runs[-1][0] + len(runs[-1][1]):
            runs[-1][1].append(pulse)
        else:
            runs.append((strip, [pulse]))
    return runs


def cluster_frame(hits, cluster_max):
    """Clusters kept from one hybrid frame and the truncated flag."""
    clusters = []
    for first_strip, pulses in runs_of(hits):
        for start in range(0, len(pulses), PIECE_STRIPS):
            clusters.append(piece_centroid(first_strip + start, pulses[start:start + PIECE_STRIPS]))
    return clusters[:cluster_max], len(clusters) > cluster_max
