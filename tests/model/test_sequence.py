# ============================================================================
# test_sequence.py
# Frame sequence, history and snapshots
# ============================================================================

from dataclasses import replace

import numpy as np
import pytest

from model import Config, Mctf, blend, ridge

SMALL = Config(width=256, height=128, base0=0x10, base1=0x11, tip_x=100, tip_y=60,
               ves_shift=4, dev_thresh=80, ves_gain=0, kbank=0)


def started(config=SMALL, ktable=0):
    model = Mctf()
    model.commit(config)
    for index in range(64):
        model.write_ktable(index, ktable)
    model.commit(replace(config, kbank=1))
    model.set_enable(True)
    return model


def noise(seed, width=256, height=128):
    return np.random.default_rng(seed).integers(0, 1 << 16, (height, width))


def assert_passed_through(result, words, tip):
    assert not result.history
    assert np.array_equal(result.out, words & 0x3FFF)
    assert not result.tile_vx.any() and not result.tile_vy.any()
    assert not result.tile_words.any()
    assert result.device_vector == (0, 0)
    assert result.tile_sad is None
    position = (min(max(tip[0] - 16, 0), SMALL.width - 32), min(max(tip[1] - 16, 0), SMALL.height - 32))
    assert result.position_start == position
    assert result.position == position


def test_frame_without_history_passes_through():
    model = started()
    words = noise(1)
    first = model.frame(words)
    assert_passed_through(first, words, (100, 60))
    assert first.index == 0 and first.parity == 0 and first.base == 0x10 and first.prev_base == 0x11
    assert first.window_origin == (36, 0)

    second = model.frame(noise(2))
    assert second.history and second.parity == 1 and second.base == 0x11

    # Reset clears history, parity and the register file
    model.reset()
    assert model.frame(noise(3)) is None
    model.commit(replace(SMALL, tip_x=0, tip_y=1023))
    model.set_enable(True)
    words = noise(4)
    result = model.frame(words)
    assert_passed_through(result, words, (0, 1023))
    assert result.index == 0 and result.parity == 0


def test_history_rules():
    model = started()
    model.frame(noise(1))
    assert model.frame(noise(2)).history

    # Thresholds, tip and bank keep history
    model.commit(replace(SMALL, ves_shift=2, dev_thresh=9, ves_gain=40, tip_x=7, kbank=1))
    assert model.frame(noise(3)).history

    # Geometry or a base clears it
    for change in ({"base0": 0x12}, {"base1": 0x13}, {"height": 192}):
        config = replace(SMALL, **change)
        model.commit(config)
        height = config.height
        words = noise(4, height=height)
        result = model.frame(words)
        assert not result.history
        assert np.array_equal(result.out, words & 0x3FFF)
        assert model.frame(noise(5, height=height)).history

    # A commit that changes geometry and returns still clears it
    model.commit(replace(SMALL, height=192, width=512))
    model.commit(replace(SMALL, height=192))
    assert not model.frame(noise(6, height=192)).history

    # Clearing enable clears it, and disabled frames are dropped
    model.set_enable(False)
    assert model.frame(noise(7, height=192)) is None
    model.set_enable(True)
    assert not model.frame(noise(8, height=192)).history

    # Illegal geometry drops the frame and keeps the parity
    frames = model.frames
    model.commit(replace(SMALL, width=300))
    assert model.frame(noise(9, width=300)) is None
    assert model.frames == frames


def test_shifted_sequence_uses_tile_vectors_for_the_reference():
    model = started(ktable=0)
    previous = noise(11) & 0x3FFF
    model.frame(previous)

    # Pixel (x, y) of the new frame is the previous frame's (x + 8, y - 12)
    current = np.random.default_rng(12).integers(0, 1 << 14, previous.shape)
    current[12:, :-8] = previous[:-12, 8:]
    result = model.frame(current)
    assert result.history
    assert result.tile_vx[1, 1] == 8 and result.tile_vy[1, 1] == -12
    assert (result.tile_words[1, 1] & 0xFFFF) == (8 | (0xF4 << 8))

    # Weight zero leaves the reference, which is the input where the vector fits
    interior = result.out[64:128, 64:128]
    assert np.array_equal(interior, current[64:128, 64:128])


def device_scene(x, y, width=256, height=128):
    frame = np.full((height, width), 12000)
    patch = np.full((32, 32), 12000)
    patch[:, 1::4] = 3000
    patch[5:9, :] = 3000
    frame[y:y + 32, x:x + 32] = patch
    return frame


def test_moving_device_is_tracked_and_blended_with_its_vector():
    config = replace(SMALL, tip_x=116, tip_y=56, dev_thresh=64)
    model = started(config, ktable=0)
    first = model.frame(device_scene(100, 40))
    assert first.position == (100, 40)

    second = model.frame(device_scene(105, 37))
    assert second.position_start == (100, 40)
    assert second.window_origin == (52, 0)
    assert second.position == (105, 37)
    assert second.device_vector == (-5, 3)
    record = second.device_record
    assert record & 0xFF == 0xFB and (record >> 8) & 0xFF == 3
    assert (record >> 16) & 0x3FF == 52 and (record >> 26) & 0x3FF == 0
    assert (record >> 36) & 0x3FF == 105 and (record >> 46) & 0x3FF == 37

    # Device pixels take the previous output at (x + ddx, y + ddy)
    ves = ridge(device_scene(105, 37), config.ves_shift)
    device = np.zeros_like(ves, dtype=bool)
    device[0:128, 52:180] = ves[0:128, 52:180] >= 64
    assert device.sum() > 200
    assert np.array_equal(second.out[device], device_scene(105, 37)[device])

    third = model.frame(device_scene(110, 34))
    assert third.position_start == (105, 37)
    assert third.window_origin == (57, 0)
    assert third.position == (110, 34)


def test_kbank_snapshot_selects_the_written_bank():
    model = started(ktable=255)
    model.frame(noise(20))
    words = noise(21)
    result = model.frame(words)
    assert result.history and result.config.kbank == 1
    assert np.array_equal(result.out, words & 0x3FFF)

    # Bank 0 was never written, so its weight is zero
    model.commit(replace(SMALL, kbank=0))
    assert not model.ktable[0].any()
    result = model.frame(noise(22))
    assert not np.array_equal(result.out, noise(22) & 0x3FFF)


def test_full_frames_track_a_global_shift():
    config = Config(width=1024, height=1024, base0=2, base1=3, tip_x=512, tip_y=512,
                    ves_shift=4, dev_thresh=0, ves_gain=0, kbank=0)
    model = started(config, ktable=0)
    previous = noise(30, 1024, 1024) & 0x3FFF
    model.frame(previous)
    current = np.roll(previous, (-4, 12), axis=(0, 1))
    result = model.frame(current)
    assert (result.tile_vx[1:-1, 1:-1] == -12).all()
    assert (result.tile_vy[1:-1, 1:-1] == 4).all()
    assert result.device_vector == (-12, 4)
    assert result.position == (508, 492)
    assert np.array_equal(result.out[64:960, 64:960], current[64:960, 64:960])


def shifted_pair():
    previous = noise(40) & 0x3FFF
    current = np.random.default_rng(41).integers(0, 1 << 14, previous.shape)
    current[12:, :-8] = previous[:-12, 8:]
    return previous, current


def test_late_band_zeroes_vectors_and_keeps_history():
    previous, current = shifted_pair()
    following = np.roll(current, (4, -4), axis=(0, 1))

    on_time = started()
    on_time.frame(previous)
    matched = on_time.frame(current)
    assert not matched.band_late
    assert matched.tile_vx[1, 1] == 8 and matched.tile_vy[1, 1] == -12

    late = started()
    first = late.frame(previous, late_tile=0)
    assert not first.history and not first.band_late

    result = late.frame(current, late_tile=0)
    assert result.history and result.band_late
    assert not result.tile_vx.any() and not result.tile_vy.any()
    assert not result.tile_words.any()

    # Only the vectors change: decimation, window and device match do not
    assert np.array_equal(result.dec, matched.dec)
    assert result.position == matched.position
    assert result.device_record == matched.device_record
    zero = np.zeros_like(matched.tile_vx)
    expected = blend(current, result.ves, first.out, zero, zero, result.device_vector,
                     result.window_origin, SMALL.dev_thresh, SMALL.ves_gain, result.ktable)
    assert np.array_equal(result.out, expected)

    # The next frame has history and matches against the late frame's decimation
    after = late.frame(following)
    reference = on_time.frame(following)
    assert after.history and not after.band_late
    assert np.array_equal(after.tile_vx, reference.tile_vx)
    assert np.array_equal(after.tile_vy, reference.tile_vy)
    assert after.position == reference.position


def test_late_band_in_a_row_keeps_the_pairs_before_it():
    previous, current = shifted_pair()
    on_time = started()
    on_time.frame(previous)
    matched = on_time.frame(current)

    late = started()
    late.frame(previous)
    result = late.frame(current, late_tile=6)
    assert result.band_late
    assert np.array_equal(result.tile_vx.ravel()[:6], matched.tile_vx.ravel()[:6])
    assert np.array_equal(result.tile_vy.ravel()[:6], matched.tile_vy.ravel()[:6])
    assert not result.tile_vx.ravel()[6:].any() and not result.tile_vy.ravel()[6:].any()
    assert np.array_equal(result.tile_words[1, :2], matched.tile_words[1, :2])
    assert not result.tile_words[1, 2:].any()


def test_late_tile_must_start_a_pair():
    late = started()
    late.frame(noise(42))
    for tile in (3, -2, 10):
        with pytest.raises(ValueError):
            late.frame(noise(43), late_tile=tile)
