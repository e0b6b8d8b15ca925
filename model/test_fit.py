import numpy as np
import pytest

import gingham_model as g
import scene

UNITY = (0x100, 0x100, 0x100)


def entry(k, sx, sy=0, valid=True):
    return g.HistoryEntry(valid, k, sx, sy)


# FIT

def test_translation_is_truncated_mean():
    result = g.fit([entry(1, -3), entry(2, -4)])
    assert (result.n, result.tx) == (2, -3)
    result = g.fit([entry(1, 7, 5), entry(2, 0, 0)])
    assert (result.tx, result.ty) == (3, 2)


def test_torsion_slope():
    result = g.fit([entry(1, 256), entry(0, 0)])
    assert result.tt == 256
    result = g.fit([entry(k, -100 * k + 40) for k in range(8)])
    assert result.tt == -100 and result.tx == g.tdiv(sum(-100 * k + 40 for k in range(8)), 8)
    result = g.fit([entry(0, 0), entry(3, 100), entry(7, 100)])
    num = 3 * (300 + 700) - 10 * 200
    den = 3 * (9 + 49) - 100
    assert result.tt == g.tdiv(num, den) == 13


def test_torsion_truncates_toward_zero():
    result = g.fit([entry(0, 0), entry(1, -3), entry(2, -1)])
    assert (result.n, result.tx, result.tt) == (3, -1, 0)
    result = g.fit([entry(0, 0), entry(1, 3), entry(2, 1)])
    assert result.tt == 0


def test_no_valid_entry_holds_everything():
    fit = g.MotionFit()
    fit.push(entry(2, 512, 256), UNITY)
    fit.push(entry(5, 1024, 256), UNITY)
    held = fit.correction
    assert held == (768, 256, g.tdiv(2 * (5 * 1024 + 2 * 512) - 7 * 1536, 2 * 29 - 49)) == (768, 256, 170)
    for k in range(6):
        assert fit.push(entry(k, 9999, 9999, valid=False), UNITY) == held
    assert fit.push(entry(6, 9999, 9999, valid=False), UNITY) == (1024, 256, 170)
    assert fit.push(entry(7, 9999, 9999, valid=False), UNITY) == (1024, 256, 170)
    assert not any(e.valid for e in fit.history) and len(fit.history) == 8


def test_blink_leaves_the_valid_entries():
    fit = g.MotionFit()
    fit.push(entry(0, 100), UNITY)
    fit.push(entry(1, 300), UNITY)
    before = fit.correction
    after = fit.push(entry(2, -5000, -5000, valid=False), UNITY)
    assert after == before == (200, 0, 200)


def test_one_strip_position_holds_torsion():
    fit = g.MotionFit()
    fit.push(entry(0, 0), UNITY)
    fit.push(entry(4, 1024), UNITY)
    assert fit.correction == (512, 0, 256)
    fit.clear()
    fit.push(entry(3, 100), UNITY)
    assert fit.correction == (100, 0, 256)
    fit.push(entry(3, 300, 50), UNITY)
    assert fit.correction == (200, 25, 256)
    assert g.fit(fit.history).tt is None


def test_history_keeps_eight_newest():
    fit = g.MotionFit()
    for i in range(10):
        fit.push(entry(i % 8, 256 * i), UNITY)
    assert len(fit.history) == 8 and fit.history[0].sx == 256 * 9 and fit.history[-1].sx == 256 * 2


def test_gains_and_base():
    fit = g.MotionFit()
    fit.base = (1000, -1000, 5)
    fit.push(entry(0, -1), (0x80, 0xFF80, 0x100))
    # the shift floors, so -128 >>> 8 is -1
    assert fit.correction == (1000 + ((-1 * 128) >> 8), -1000 + ((0 * -128) >> 8), 0)
    fit.push(entry(1, 255, 256), (0x80, 0xFF80, 0x100))
    tx, ty = g.tdiv(254, 2), 128
    assert fit.correction == (1000 + ((tx * 128) >> 8), -1000 + ((ty * -128) >> 8), 5 + 256)


def test_correction_saturates():
    fit = g.MotionFit()
    fit.base = (32000, -32000, 32000)
    fit.push(entry(0, 8000, -8000), (0x7FFF, 0x7FFF, 0x7FFF))
    fit.push(entry(7, 8000, -8000), (0x7FFF, 0x7FFF, 0x7FFF))
    assert fit.correction == (32767, -32768, 32000)
    fit.push(entry(0, -8320, 0), (0x7FFF, 0x7FFF, 0x7FFF))
    assert fit.correction[2] == 32767


def test_saturating_add():
    assert g.correct((32000, -32000, 100), (1000, -1000, -200)) == (32767, -32768, -100)
    assert g.correct((-32768, 32767, 0), (-1, 1, 0)) == (-32768, 32767, 0)
    assert g.correct((5, 6, 7), (0, 0, 0)) == (5, 6, 7)
    data = g.pack_offsets(-2, 3, -32768)
    assert data == 0x8000_0003_FFFE and g.unpack_offsets(data) == (-2, 3, -32768)


# CONTROL

@pytest.fixture(scope='module')
def frames():
    retina = scene.make_scene(2)
    return scene.sample(retina), scene.sample(retina, 2, -3), scene.sample(retina, 0, 0, 0.03)


def _events(log, kind):
    return [record for record in log if record[0] == kind]


def test_tracker_capture_and_tracking(frames):
    ref, moved, _ = frames
    tracker = g.Tracker()
    assert tracker.plan(10, 20, 30) == (10, 20, 30)
    tracker.set_enable(True)
    tracker.frame(moved)
    assert not _events(tracker.log, 'history')
    tracker.capture()
    tracker.frame(ref)
    assert _events(tracker.log, 'capture_done')
    tracker.frame(moved)
    history = _events(tracker.log, 'history')
    assert len(history) == 8 and all(h[1].valid for h in history)
    assert [h[1].k for h in history] == list(range(8))
    assert sum(h[2].dy == 2 and h[2].dx == -3 for h in history) >= 7
    cx, cy, ct = tracker.fit.correction
    assert abs(cx + 3 * 256) <= 64 and abs(cy - 2 * 256) <= 64 and abs(ct) <= 40
    assert tracker.plan(100, 200, 300) == g.correct((100, 200, 300), tracker.fit.correction)


def test_tracker_rebase_and_enable(frames):
    ref, moved, _ = frames
    tracker = g.Tracker()
    tracker.run([('set_enable', True), ('capture',), ('frame', ref), ('frame', moved)])
    correction = tracker.fit.correction
    tracker.run([('capture',), ('frame', moved)])
    assert tracker.fit.base == correction and tracker.fit.history == []
    assert tracker.plan(0, 0, 0) == correction
    tracker.frame(moved)
    cx, cy, _ = tracker.fit.correction
    assert abs(cx - correction[0]) <= 64 and abs(cy - correction[1]) <= 64
    tracker.set_enable(False)
    assert tracker.plan(1, 2, 3) == g.correct((1, 2, 3), tracker.fit.correction)
    tracker.frame(moved)
    assert tracker.plan(1, 2, 3) == (1, 2, 3) and tracker.fit.history == []
    tracker.set_enable(True)
    tracker.run([('frame', ref)])
    cx, cy, _ = tracker.fit.correction
    assert tracker.fit.base == (0, 0, 0)
    assert abs(cx - 3 * 256) <= 64 and abs(cy + 2 * 256) <= 64


def test_tracker_dropped_strips_push_nothing(frames):
    ref, moved, _ = frames
    tracker = g.Tracker()
    tracker.run([('set_enable', True), ('capture',), ('frame', ref)])
    tracker.frame(moved, cut=3)
    history = _events(tracker.log, 'history')
    assert [h[1].k for h in history] == [0, 1, 2]
    tracker.capture()
    tracker.frame(moved, cut=5)
    assert tracker.ref is None and tracker.capture_restart
    before = len(tracker.log)
    assert tracker.plan(0, 0, 0) == tracker.fit.correction
    tracker.frame(ref)
    assert tracker.log[before + 1] == ('capture_done',) and tracker.ref is not None


def test_tracker_settings_and_resets(frames):
    ref, moved, _ = frames
    tracker = g.Tracker()
    tracker.run([('set_enable', True), ('set_peak_min', 0xFFFFFFFF), ('capture',), ('frame', ref),
                 ('frame', moved)])
    history = _events(tracker.log, 'history')
    assert len(history) == 8 and not any(h[1].valid for h in history)
    assert tracker.fit.correction == (0, 0, 0)
    tracker.reset_registers()
    tracker.frame(moved)
    assert len(_events(tracker.log, 'history')) == 8 and tracker.enable is False
    tracker.run([('set_enable', True), ('set_gains', 0x200, 0x100, 0x100), ('frame', moved)])
    history = _events(tracker.log, 'history')[-8:]
    assert all(h[1].valid for h in history)
    assert abs(tracker.fit.correction[0] + 2 * 3 * 256) <= 128
    tracker.capture()
    tracker.reset_core()
    assert tracker.ref is None and tracker.fit.correction == (0, 0, 0)
    tracker.frame(ref)
    assert tracker.log[-1] == ('capture_done',)


def test_tracker_torsion(frames):
    ref, _, rotated = frames
    tracker = g.Tracker()
    tracker.run([('set_enable', True), ('capture',), ('frame', ref), ('frame', rotated)])
    assert abs(tracker.fit.correction[2] - 0.03 * 4096) <= 12
