import pytest

import meq_model as model


def frame_words(tag, first_symbol=0, error=(0, 0)):
    psums = [(first_symbol + j, -(first_symbol + j)) for j in range(4)]
    return model.pack_frame(tag, psums, error)


def feed(deframer, frames, first_tag=0, first_frame=0, mark_first=True):
    events = []
    for index in range(frames):
        words = frame_words((first_tag + index) % 256, 4 * index)
        for w, word in enumerate(words):
            mark = mark_first and index == 0 and w == 0 and first_frame == 0
            events += deframer.step(word, mark)
    return events


def losses(events):
    return [event[1] for event in events if event[0] == "loss"]


# rounding

@pytest.mark.parametrize("sample, expected", [(256, 1), (-256, 0), (-257, -1), (255, 0), (767, 1), (768, 2)])
def test_psum_rounds_half_up(sample, expected):
    # tap 2 (accumulator 32) times the sample, divided by 1024
    assert model.partial_sum([(sample, 0)], [(32, 0)]) == (expected, 0)


@pytest.mark.parametrize("sample, expected", [(2, 1), (-2, 0), (-3, -1), (6, 2), (-6, -1), (509, 127),
                                              (510, 127), (511, 127), (-512, -128), (-510, -127)])
def test_history_rounding(sample, expected):
    assert model.round_history(sample) == expected


@pytest.mark.parametrize("value, shift, expected", [(128, 8, 1), (127, 8, 0), (-128, 8, 0), (-129, 8, -1),
                                                    (384, 8, 2), (-384, 8, -1), (-7, 0, -7)])
def test_step_rounding(value, shift, expected):
    assert model.round_shift(value, shift) == expected


def test_tap_value_is_upper_bits():
    assert model.tap_value(16384) == 1024
    assert model.tap_value(-1) == -1
    assert model.tap_value(-16) == -1
    assert model.tap_value(-17) == -2
    assert model.tap_value(32767) == 2047


def test_complex_product():
    # (3 + 2j) * (100 - 50j) = 400 + 50j, tap scaled by 1024
    window = [(100, -50)]
    taps = [(3 * 1024 * 16, 2 * 1024 * 16)]
    assert model.partial_sum(window, taps) == (400, 50)


# saturation

def test_psum_saturates():
    window = [(511, -512)] * 20
    assert model.partial_sum(window, [(32767, 0)] * 20) == (4095, -4096)


def test_soft_saturates():
    assert model.soft_symbol([(4095, -4096)] * 4) == (8191, -8192)
    assert model.soft_symbol([(4095, -4096), (4095, -4096), (1, -1), (0, 0)]) == (8191, -8192)
    assert model.soft_symbol([(4095, -4096), (4095, -4096), (0, 0), (0, 0)]) == (8190, -8192)


def test_update_saturates():
    history = [(127, 0)]
    updated, saturated = model.update_pass([(32700, -32700)], [((-127, 127), history)], 0)
    assert updated == [(32767, -32768)]
    assert saturated
    updated, saturated = model.update_pass([(100, -100)], [((-127, 127), history)], 0)
    assert updated == [(100 + 16129, -100 - 16129)]
    assert not saturated


# slicer

@pytest.mark.parametrize("soft, level, error", [
    (0, 64, -64), (63, 64, -1), (64, 64, 0), (127, 64, 63), (128, 192, -64),
    (-1, -64, 63), (-128, -64, -64), (-129, -192, 63),
    (4031, 4032, -1), (4095, 4032, 63), (4096, 4032, 64), (4159, 4032, 127), (4160, 4032, 127),
    (8191, 4032, 127), (-4096, -4032, -64), (-4097, -4032, -65), (-4160, -4032, -128),
    (-4161, -4032, -128), (-8192, -4032, -128)])
def test_slicer(soft, level, error):
    assert model.decision(soft) == level
    assert model.slicer_error((soft, soft)) == (error, error)


def test_unsummed_symbol():
    assert model.combine([(1, 1), None, (2, 2), (3, 3)]) == (False, (0, 0), (0, 0))
    assert model.combine([(1000, 0), (1000, 0), (1000, 0), (1100, 0)]) == (True, (4100, 0), (68, -64))


# update

def test_gradient_and_pairing():
    assert model.gradient((3, -2), (5, 7)) == (3 * 5 - 2 * 7, -2 * 5 - 3 * 7)
    first = ((100, -50), [(60, -30), (-128, 127)])
    second = ((-7, 90), [(1, 2), (127, -128)])
    accumulators = [(1000, -1000), (16384, 0)]
    one, _ = model.update_pass(accumulators, [first], 8)
    both, _ = model.update_pass(one, [second], 8)
    together, _ = model.update_pass(accumulators, [first, second], 8)
    assert both == together
    # tap 0, error 1: g = (100*60 + 50*30, -50*60 - 100*-30) = (7500, 0)
    assert one[0] == (1000 - 29, -1000)


def test_age_check():
    assert model.error_accepted(symbol=100, newest=110, written=18, taps=16)
    assert not model.error_accepted(symbol=100, newest=110, written=17, taps=16)
    assert model.error_accepted(symbol=1000, newest=744, written=1024, taps=20)
    assert not model.error_accepted(symbol=1000, newest=745, written=1024, taps=20)
    assert model.error_accepted(symbol=5, newest=5, written=8, taps=16)
    assert not model.error_accepted(symbol=5, newest=5, written=7, taps=16)


# lane frame

def test_frame_layout():
    psums = [(1, 2), (-1, 0), (0, -4096), (4095, 3)]
    words = model.pack_frame(0x5a, psums, (-1, 5))
    assert words == [0x025a, 0x0020, 0x8000, 0x0fff, 0x0100, 0x00c0, 0x7ff8, 0xff05]


def test_frame_round_trip():
    psums = [(-4096, 4095), (1234, -1), (-2, 3), (4095, -4096)]
    tag, unpacked, error = model.unpack_frame(model.pack_frame(200, psums, (-128, 127)))
    assert (tag, unpacked, error) == (200, psums, (-128, 127))


# deframer

def test_lock_and_events():
    deframer = model.Deframer()
    assert deframer.step(0x1234, False) == []
    assert not deframer.locked
    words = model.pack_frame(9, [(1, -1), (2, -2), (3, -3), (4, -4)], (5, -6))
    events = []
    for w, word in enumerate(words):
        events.append(deframer.step(word, w == 0))
    assert deframer.locked
    assert events[2] == [("psum", 0, (1, -1))]
    assert events[3] == [("psum", 1, (2, -2))]
    assert events[5] == [("psum", 2, (3, -3))]
    assert events[6] == [("psum", 3, (4, -4))]
    assert events[7] == [("error", 9, (5, -6))]
    assert events[0] == events[1] == events[4] == []


def test_misplaced_mark():
    deframer = model.Deframer()
    feed(deframer, 3)
    assert deframer.step(frame_words(3)[0], True) == [("loss", "mark")]
    assert not deframer.locked
    assert deframer.losses == 1


def test_missing_mark():
    deframer = model.Deframer()
    events = feed(deframer, 256)
    assert losses(events) == []
    assert deframer.step(frame_words(0)[0], False) == [("loss", "missing mark")]
    assert deframer.losses == 1


def test_mark_after_full_superframe():
    deframer = model.Deframer()
    feed(deframer, 256)
    assert deframer.step(frame_words(0)[0], True) == []
    assert deframer.locked


def test_eight_lost_words():
    deframer = model.Deframer()
    all_words = []
    for f in range(6):
        all_words += [(word, f == 0 and w == 0) for w, word in enumerate(frame_words(f, 4 * f))]
    del all_words[24:32]
    events = []
    for word, mark in all_words:
        events += deframer.step(word, mark)
    assert losses(events) == ["tag"]
    assert deframer.losses == 1
    # nothing from the slipped frames is written
    written = [event[1] for event in events if event[0] == "psum"]
    assert written == list(range(12))


def test_tag_check_skips_first_frame():
    deframer = model.Deframer()
    events = feed(deframer, 3, first_tag=77)
    assert losses(events) == []
    assert deframer.tag == 79


def test_watchdog():
    deframer = model.Deframer()
    feed(deframer, 1)
    for _ in range(33):
        assert deframer.step() == []
    assert deframer.step(frame_words(1)[0], False) == []
    for _ in range(33):
        assert deframer.step() == []
    assert deframer.step() == [("loss", "watchdog")]
    assert not deframer.locked


def test_relock():
    deframer = model.Deframer()
    feed(deframer, 2)
    deframer.step(frame_words(2)[0], True)
    assert not deframer.locked
    assert feed(deframer, 1, mark_first=False) == []
    assert not deframer.locked
    events = feed(deframer, 2, first_tag=40)
    assert deframer.locked
    assert ("error", 41, (0, 0)) in events
    assert deframer.losses == 1


def test_lane_reset_is_not_counted():
    deframer = model.Deframer()
    feed(deframer, 2)
    deframer.reset()
    assert not deframer.locked
    assert deframer.losses == 0
