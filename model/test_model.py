"""Hand-worked cases for the reference model."""

import pytest

import gregale_model as gm
from gregale_model import Gregale, event_word, read_word, write_word

SIGNAL, AFTERPULSE, CROSSTALK = 0, 1, 2


def read(model, address):
    result = model.step(0, read_word(address))
    return result if isinstance(result, gm.Unknown) else result & 0xFFFF


def event(model, row, column, timestamp, idle=0):
    model.step(idle, event_word(row, column, timestamp))
    return model.last_class


def program(model, settings):
    for address, data in settings:
        model.step(0, write_word(address, data))


# Binning
def test_bin_counts_edges_at_or_below():
    model = Gregale()
    assert model.bin(0, model.own_edge) == 0
    assert model.bin(63, model.own_edge) == 0
    assert model.bin(64, model.own_edge) == 1
    assert model.bin(16383, model.own_edge) == 31
    assert model.bin(10, [20, 5, 10, 30]) == 2


@pytest.mark.parametrize("bins", [16, 32, 48])
def test_table_sizes_follow_kernel_bins(bins):
    model = Gregale(bins)
    program(model, [(gm.OWN_EDGE + bins - 2, 7), (gm.OWN_EDGE + bins - 1, 7),
                    (gm.DIAG_KERNEL + bins - 1, 9), (gm.DIAG_KERNEL + bins, 9)])
    assert read(model, gm.OWN_EDGE + bins - 2) == 7
    assert read(model, gm.OWN_EDGE + bins - 1) == 0
    assert read(model, gm.DIAG_KERNEL + bins - 1) == 9
    assert read(model, gm.DIAG_KERNEL + bins) == 0
    assert read(model, gm.HIST + bins - 1) == 0


# Terms and sums
@pytest.mark.parametrize("xt_threshold, total_threshold, expected", [
    (20, 0x800, CROSSTALK), (21, 0x800, SIGNAL), (20, -108 & 0xFFF, CROSSTALK), (20, -107 & 0xFFF, SIGNAL)])
def test_terms_use_their_own_kernel_and_sign(xt_threshold, total_threshold, expected):
    # Own d 100 (bin 1, -128), up d 99 (bin 3, +30), down-right d 40 (bin 1, -10), so
    # xt is 20 and the total -108. The unused entries catch a wrong kernel.
    model = Gregale()
    program(model, [(gm.AP_KERNEL + 1, 0x80), (gm.ORTHO_KERNEL + 3, 30), (gm.DIAG_KERNEL + 1, 0xF6),
                    (gm.ORTHO_KERNEL + 1, 100), (gm.DIAG_KERNEL + 3, 100), (gm.AP_THRESHOLD, 0x7FF),
                    (gm.XT_THRESHOLD, xt_threshold), (gm.TOTAL_THRESHOLD, total_threshold)])
    event(model, 10, 10, 1000)
    event(model, 9, 10, 1001)
    event(model, 11, 11, 1060)
    assert event(model, 10, 10, 1100) == expected


# Class rules
@pytest.mark.parametrize("own, orthogonal, expected", [
    (20, 0, AFTERPULSE),     # ap 20, xt 0
    (20, 20, AFTERPULSE),    # ap equal to xt still wins
    (20, 21, CROSSTALK),     # ap below xt
    (15, 5, CROSSTALK),      # ap below its threshold, total 20
    (10, 5, SIGNAL),         # total below 16
    (15, 4, SIGNAL),         # neither ap nor xt reaches its threshold
    (0x90, 50, SIGNAL),      # ap -112 makes the total negative
])
def test_class_rule_order(own, orthogonal, expected):
    model = Gregale()
    program(model, [(gm.AP_KERNEL, own), (gm.ORTHO_KERNEL, orthogonal), (gm.XT_THRESHOLD, 5)])
    event(model, 50, 30, 100)
    event(model, 50, 31, 101)
    assert event(model, 50, 30, 102) == expected


def test_negative_thresholds_pass_an_empty_window():
    model = Gregale()
    program(model, [(gm.TOTAL_THRESHOLD, 0xFFF), (gm.AP_THRESHOLD, 0xFFF)])
    assert event(model, 0, 0, 5) == AFTERPULSE


# Histogram
def test_histogram_takes_the_nearest_neighbour():
    # Probe (21, 20) sees up at d 100 (bin 3), left at d 40 (bin 1), right at d 64 (bin 2)
    model = Gregale()
    program(model, [(gm.HIST_SOURCE, 1)])
    event(model, 20, 20, 1000)
    event(model, 21, 19, 1060)
    event(model, 21, 21, 1036)
    event(model, 21, 20, 1100)
    assert model.hist[1] == 1 and sum(model.hist) == 1

    # Two diagonals at the same d: one increment
    program(model, [(gm.CLEAR, 2), (gm.HIST_SOURCE, 2)])
    event(model, 30, 30, 2000)
    event(model, 30, 32, 2000)
    event(model, 31, 31, 2010)
    assert model.hist[0] == 1 and sum(model.hist) == 1


def test_histogram_sources_and_saturation():
    model = Gregale()
    event(model, 5, 5, 0)
    event(model, 5, 6, 10)
    program(model, [(gm.HIST_SOURCE, 3)])
    event(model, 5, 5, 200)
    assert sum(model.hist) == 0
    program(model, [(gm.HIST_SOURCE, 0)])
    model.hist[6] = 0xFFFF
    event(model, 5, 5, 600)
    assert model.hist[6] == 0xFFFF
    event(model, 5, 5, 700)
    assert model.hist[1] == 1


# Counters
def test_holding_register_across_a_carry():
    model = Gregale(no_overflow=True)
    assert read(model, gm.CROSSTALK_COUNT + 1) == 0
    model.counts[0] = 0xFFFF
    assert read(model, gm.SIGNAL_COUNT) == 0xFFFF
    event(model, 1, 1, 0)
    assert model.counts[0] == 0x10000
    assert read(model, gm.SIGNAL_COUNT + 1) == 0x0000
    assert read(model, gm.SIGNAL_COUNT) == 0x0000
    assert read(model, gm.DISCARD_COUNT + 1) == 0x0001
    assert read(model, gm.OVERFLOW_COUNT) == 0
    assert read(model, gm.CYCLE_COUNT) == gm.Unknown(gm.CYCLE_COUNT)
    assert read(model, gm.SIGNAL_COUNT + 1) == gm.Unknown(gm.SIGNAL_COUNT + 1)
    assert read(Gregale(), gm.OVERFLOW_COUNT) == gm.Unknown(gm.OVERFLOW_COUNT)


@pytest.mark.parametrize("lost, expected", [
    (0, 0), (1, 1), (65534, 0xFFFE), (65535, 0xFFFF), (65536, 0xFFFF), (70000, 0xFFFF), (1 << 20, 0xFFFF)])
def test_overflow_count_stops_at_full_scale(lost, expected):
    assert gm.overflow_count(lost) == expected


def test_overflow_count_never_falls():
    counts = [gm.overflow_count(lost) for lost in range(65530, 65545)]
    assert counts == sorted(counts) and counts[-1] == 0xFFFF


def test_clear_splits_events_in_stream_order():
    model = Gregale()
    for timestamp in range(3):
        event(model, 30, 3 * timestamp, timestamp)
    read(model, gm.SIGNAL_COUNT)
    event(model, 30, 30, 3)
    program(model, [(gm.CLEAR, 1)])
    event(model, 30, 40, 4)
    assert read(model, gm.SIGNAL_COUNT) == 1
    assert read(model, gm.SIGNAL_COUNT + 1) == 0
    event(model, 30, 40, 10)
    program(model, [(gm.CLEAR, 2)])
    assert sum(model.hist) == 0 and model.counts[0] == 2


# Ordering of writes and reads
def test_write_and_read_take_effect_in_stream_order():
    model = Gregale()
    assert read(model, gm.AP_THRESHOLD) == 0x010
    program(model, [(gm.AP_THRESHOLD, 0xF123)])
    assert read(model, gm.AP_THRESHOLD) == 0x123
    program(model, [(gm.AP_THRESHOLD, 16)])
    event(model, 7, 7, 0)
    assert event(model, 7, 7, 1) == SIGNAL
    program(model, [(gm.AP_KERNEL, 50)])
    assert event(model, 7, 7, 2) == AFTERPULSE
    program(model, [(gm.TAG_ENABLE, 0b101)])
    assert model.step(0, event_word(7, 7, 3)) is None
    assert model.step(0, event_word(40, 7, 4)) == event_word(40, 7, 4)


def test_read_only_and_unused_addresses():
    model = Gregale()
    program(model, [(gm.ID, 1), (gm.HIST, 1), (gm.SIGNAL_COUNT, 1), (0x0FF, 1)])
    assert model.step(0, read_word(gm.ID)) == 0xC0000A51
    assert read(model, gm.HIST) == 0 and read(model, gm.SIGNAL_COUNT) == 0
    assert read(model, 0x0FF) == 0 and read(model, gm.CLEAR) == 0


# Array edges
def test_window_stops_at_the_array_edge():
    model = Gregale()
    program(model, [(gm.ORTHO_KERNEL, 40), (gm.DIAG_KERNEL, 40)])
    for row, column in ((127, 0), (0, 63), (127, 63), (1, 63), (127, 1)):
        event(model, row, column, 10)
    assert event(model, 0, 0, 11) == SIGNAL
    assert event(model, 1, 1, 12) == CROSSTALK


# Time
def test_wrap_and_disorder():
    model = Gregale()
    event(model, 60, 30, 0xFFF0)
    assert event(model, 60, 30, 0x0005, idle=20) == SIGNAL
    assert model.map[(60, 30)] == 0x10005
    # 1,024 ticks older than the newest: the own entry is from the future, so empty
    program(model, [(gm.AP_KERNEL + 16, 50)])
    assert event(model, 60, 30, 0x0005 - 1024 & 0xFFFF) == SIGNAL
    assert model.map[(60, 30)] == 0x10005 - 1024
    # d is 1,035 from the older entry (bin 16), not 11 from the newer one
    assert event(model, 60, 30, 0x0010) == AFTERPULSE


@pytest.mark.parametrize("age, expected", [
    (16383, AFTERPULSE), (16384, SIGNAL), (32767, SIGNAL), (32768, SIGNAL),
    (32773, SIGNAL), (65536 + 3, SIGNAL), (3 * 65536 + 3, SIGNAL)])
def test_age_limit_over_idle_gaps(age, expected):
    model = Gregale()
    program(model, [(gm.OWN_EDGE + 30, 16383)] + [(gm.AP_KERNEL + j, 50) for j in range(32)])
    event(model, 3, 3, 0x1234)
    remaining = age - 1
    while remaining > 0xFFFF:
        model.step(0xFFFF, read_word(gm.ID))
        remaining -= 0x10000
    assert event(model, 3, 3, 0x1234 + age & 0xFFFF, idle=remaining) == expected
