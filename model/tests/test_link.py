import pytest

from model.centroid import cluster_frame
from model.formats import FRAME_CHARACTERS, HYBRID_STRIPS, K_EOF, K_IDLE, MAX_PAIRS
from model.generator import FULL, Generator
from model.link import (CODE_ERROR, count_code_errors, encode_frame, receive_frame, token_parse,
                        token_text)


def full_load_hits():
    centres = [0] + [6 + 4 * index for index in range(9)] + [HYBRID_STRIPS - 1]
    hits = []
    for centre in centres:
        for strip in (centre - 1, centre, centre + 1):
            if 0 <= strip < HYBRID_STRIPS:
                hits.append((strip, 60 if strip == centre else -3))
    return hits


def test_full_link_load_is_31_pairs_for_11_clusters():
    hits = full_load_hits()
    assert len(hits) == MAX_PAIRS
    tokens = encode_frame(3, 0x1234, hits)
    assert len(tokens) == FRAME_CHARACTERS
    assert tokens[-2] == ("K", K_EOF) and tokens[-1] == ("K", K_IDLE)
    assert tokens.count(("K", K_IDLE)) == 1
    received = receive_frame(tokens, 3)
    assert received.ended and not received.invalid and received.number == 0x1234
    clusters, truncated = cluster_frame(received.hits, 16)
    assert len(clusters) == 11 and not truncated


def test_one_more_pair_does_not_fit():
    with pytest.raises(AssertionError):
        encode_frame(3, 0, full_load_hits() + [(700, 5)])


def test_full_load_generator_fills_every_hybrid():
    generator = Generator(5, FULL)
    for number in range(5):
        frame = generator.frame(number)
        for hits in frame.hits:
            assert len(hits) == MAX_PAIRS
            clusters, _ = cluster_frame(hits, 31)
            assert len(clusters) == 11


def test_tokens_round_trip():
    for token in (("D", 0x00), ("K", 0xBC), CODE_ERROR):
        assert token_parse(token_text(token)) == token
    with pytest.raises(ValueError):
        token_parse("X12")


def test_chips_are_sent_even_when_empty():
    tokens = encode_frame(0, 7, [])
    data = [value for kind, value in tokens if kind == "D"]
    assert data == [0, 7, 0, 0] + [byte for chip in range(6) for byte in (0xA0 + chip, 0)]
    received = receive_frame(tokens, 0)
    assert received.ended and not received.invalid and received.hits == []


def hits_frame():
    return encode_frame(2, 9, [(5, 40), (6, 30), (7, 2), (300, 50), (301, 20), (302, 1)])


def corrupt(position, token):
    tokens = hits_frame()
    tokens[position] = token
    return tokens


def test_clean_frame_is_valid():
    received = receive_frame(hits_frame(), 2)
    assert not received.invalid and len(received.hits) == 6
    assert received.hits[3] == (300, 50)


@pytest.mark.parametrize("position, token, kept", [
    (11, CODE_ERROR, 2),  # pulse height of strip 7
    (11, ("K", K_IDLE), 2),  # idle inside the frame
    (12, ("D", 0xA3), 3),  # chip 1 skipped
    (12, ("D", 0x06), 3),  # strip not increasing in chip 0
])
def test_errors_keep_earlier_hits_only(position, token, kept):
    received = receive_frame(corrupt(position, token), 2)
    assert received.ended and received.invalid
    assert received.hits == [(5, 40), (6, 30), (7, 2)][:kept]


def test_wrong_hybrid_number_is_invalid():
    received = receive_frame(hits_frame(), 3)
    assert received.invalid and received.hits == []


def test_missing_chip_is_invalid():
    tokens = encode_frame(0, 1, [])
    tokens = tokens[:14] + tokens[16:] + [("K", K_IDLE)] * 2
    received = receive_frame(tokens, 0)
    assert received.ended and received.invalid


def test_no_end_of_frame():
    tokens = [("D", 0x10)] * FRAME_CHARACTERS
    received = receive_frame(tokens, 0)
    assert received.header and not received.ended


def test_code_errors_in_a_window():
    stream = [("K", K_IDLE)] * 200
    for position in (10, 40, 70, 100):
        stream[position] = CODE_ERROR
    assert count_code_errors(stream) == 3
    stream[72] = CODE_ERROR
    assert count_code_errors(stream) == 4
