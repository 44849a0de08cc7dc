import pytest

from model.formats import Flags, word_cluster, word_eof
from model.framer import GAP_FLAGS, MatcherFrame, framer
from model.generator import AVERAGE, Generator, frame_tokens
from model.link import CODE_ERROR
from model.pipeline import NotExact, output_words, run
from model.settings import ADDRESS_COMMIT, ADDRESS_MATCH, ADDRESS_ROUTE, Settings, Timeline

from .helpers import peak, period


def eof_words(words):
    return [word for word in words if word >> 30 == 3]


def test_quiet_frames_give_six_end_of_frame_words():
    results = run([period(0xFFFE), period(0xFFFF), period(0x10000)])
    assert [result.frame for result in results] == [0xFFFF, 0x10000]
    words = output_words(results)
    assert words == [word_eof(sector, Flags(), 0, frame) for frame in (0xFFFF, 0x0000)
                     for sector in range(6)]
    assert results[1].sector_words[0][-1] & 0xFFFFFF == 0x010000
    assert results[1].sector_words[0][0] >> 25 & 0xFF == 0


def test_clusters_come_out_in_layer_and_position_order():
    hits = {4 * 2 + 3: peak(10) + peak(400), 4 * 2 + 0: peak(600)}
    results = run([period(7), period(8, hits)])
    words = output_words(results)
    sector2 = words[2:5]
    assert sector2 == [word_cluster(2, 0, False, 9600), word_cluster(2, 3, False, 160),
                       word_cluster(2, 3, False, 6400)]


def test_lost_lock_and_lost_sync():
    links = [period(20, off={5}), period(21, off={5}), period(22, off={5})]
    links[2][17] = period(99)[17]
    results = run(links)
    first, second = results
    assert first.flags == Flags(lost_lock=True)
    assert second.flags == Flags(lost_sync=True, lost_lock=True)
    masks = [word >> 18 & 15 for word in eof_words(output_words([second]))]
    assert masks == [0, 0b0010, 0, 0, 0b0010, 0]


def test_pulled_cable_keeps_the_timer():
    links = [period(40), period(41), period(42, off=range(12, 24)), period(43, off=range(12, 24))]
    results = run(links)
    words = eof_words(output_words(results[1:]))
    assert [word >> 18 & 15 for word in words[:6]] == [0, 0, 0, 15, 15, 15]
    assert all(word >> 22 & 31 == Flags(lost_lock=True).bits() for word in words)


def test_invalid_data_keeps_the_frame_present():
    links = [period(3), period(4, {0: peak(20) + peak(100)})]
    links[1][0][16] = CODE_ERROR  # second cluster's pulse height
    result = run(links)[0]
    assert result.flags == Flags(invalid_data=True)
    # the run open at the error is closed there and kept
    assert [word & 0x3FFF for word in result.output if word >> 30 == 0] == [320, 1599]


def test_a_link_that_returns_is_not_exact():
    links = [period(1), period(2, off={3}), period(3)]
    with pytest.raises(NotExact):
        run(links)


def test_majority_needed_for_the_first_frame():
    links = [period(1, off=range(12)), period(2)]
    with pytest.raises(NotExact):
        run(links)


def test_commit_switches_at_the_named_frame():
    hits = {0: peak(30)}
    links = [period(50)] + [period(50 + index, hits) for index in range(1, 6)]
    writes = [(1, ADDRESS_ROUTE + 0, 0b110), (2, ADDRESS_COMMIT, 53)]
    results = run(links, writes)
    clusters = [sum(1 for word in result.output if word >> 30 == 0) for result in results]
    assert clusters == [1, 1, 0, 0, 0]


def test_settings_stage_until_commit():
    writes = [(0, ADDRESS_MATCH + 2, 5)]
    results = run([period(1), period(2)], writes)
    assert results[0].frame == 2
    assert Timeline(writes).at(2).y_window == Settings().y_window
    assert Timeline(writes + [(1, ADDRESS_COMMIT, 2)]).at(2).y_window == 5


def test_framer_matches_the_direct_order():
    generator = Generator(11, AVERAGE)
    frames = [generator.frame(0x200 + index) for index in range(6)]
    results = run([frame_tokens(frame) for frame in frames])
    streams = [[result.matcher[sector] for result in results] for sector in range(6)]
    assert framer(streams, results[0].frame, results[-1].frame) == output_words(results)


def test_framer_fills_gaps_and_expands_runs():
    def frame(number):
        return MatcherFrame(number, Flags(), 0, 1, [word_cluster(0, 0, False, number)])

    run_flags = Flags(lost_lock=True, overflow=True)
    streams = [[frame(10), frame(13)], [frame(9), frame(10), frame(11), frame(12), frame(13)],
               [MatcherFrame(10, run_flags, 3, 3)] + [frame(13)]] + [
                  [frame(n) for n in range(10, 14)] for _ in range(3)]
    words = framer(streams, 10, 13)
    eof = [(word >> 27 & 7, word & 0xFFFF, word >> 22 & 31, word >> 18 & 15)
           for word in eof_words(words)]
    assert eof[:6] == [(0, 10, 0, 0), (1, 10, 0, 0), (2, 10, run_flags.bits(), 3),
                       (3, 10, 0, 0), (4, 10, 0, 0), (5, 10, 0, 0)]
    assert (0, 11, GAP_FLAGS.bits(), 15) in eof and (0, 12, GAP_FLAGS.bits(), 15) in eof
    assert (2, 12, run_flags.bits(), 3) in eof and (2, 13, 0, 0) in eof
    assert len(eof) == 24


def test_band_copies_are_not_output():
    hits = {4: peak(2)}
    result = run([period(0), period(1, hits)])[0]
    clusters = [word for word in result.output if word >> 30 == 0]
    assert clusters == [word_cluster(1, 0, False, 32)]
    assert len(result.sector_words[0]) == 3  # the copy is stored in sector 0


def test_gap_longer_than_the_frame_number_wrap():
    # A sector that loses 75,000 frames (150 ms) gets one flagged word for each of them, not
    # 75,000 modulo 65,536, because frame numbers are 32 bits wide inside the board.
    def frame(number):
        return MatcherFrame(number, Flags(), 0, 1, [])

    first = 1000
    gap = 75000
    streams = [[frame(first), frame(first + gap + 1)]] + [
        [frame(first), MatcherFrame(first + 1, Flags(overflow=True), 0, gap), frame(first + gap + 1)]
        for _ in range(5)]
    words = framer(streams, first, first + gap + 1)
    sector_zero = [word for word in eof_words(words) if word >> 27 & 7 == 0]
    assert len(sector_zero) == gap + 2
    gaps = [word for word in sector_zero if word >> 22 & 31 == GAP_FLAGS.bits()]
    assert len(gaps) == gap
    assert [word & 0xFFFF for word in sector_zero[:3]] == [first, first + 1, first + 2]
