#!/usr/bin/env python3
# ============================================================================
# test_model.py    self-tests of the fayette_lin reference model
# ============================================================================

import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fayette_lin_model as model
from fayette_lin_model import (Beat, Case, Linearizer, RowParameters, head_address,
                               linearize, linearize_steps, make_tag, pack_pixel, pack_record)

UNITY = 0x0800


# ============================================================================
# Arithmetic
# ============================================================================

def test_high_gain_example():
    params = RowParameters(black_hg=100, black_lg=100, gain_hg=UNITY, gain_lg=8 * UNITY,
                           crossover=4095)
    steps = linearize_steps(1000, 200, pack_record(10, 0, 16, 0), params)
    assert steps["high"] and steps["th"] == 4095
    assert steps["d"] == 890
    assert steps["g"] == 2048
    assert steps["p"] == 1822720
    assert steps["q"] == 7120
    assert steps["r16"] == 14262
    assert steps["x"] == 912768
    assert steps["y"] == 955


def test_low_gain_example():
    # 8.5 electrons per DN, trim +100, code 10 lowers the threshold to 3740
    params = RowParameters(black_hg=90, black_lg=100, gain_hg=UNITY, gain_lg=17408,
                           crossover=3900)
    steps = linearize_steps(4095, 1500, pack_record(-5, 100, 200, 10), params)
    assert steps["th"] == 3740 and not steps["high"]
    assert steps["d"] == 1405
    assert steps["g"] == 17833
    assert steps["p"] == 25055365
    assert steps["q"] == 97873
    assert steps["r16"] == 195952
    assert steps["y"] == 3541


def test_rounding_half_up():
    params = RowParameters(black_hg=100, gain_hg=128, crossover=4095)
    steps = linearize_steps(101, 0, pack_record(0, 0, 0, 0), params)
    assert steps["p"] == 128
    assert steps["q"] == 1
    assert steps["y"] == 22
    assert linearize_steps(99, 0, pack_record(0, 0, 0, 0), params)["q"] == 0
    assert linearize_steps(98, 0, pack_record(0, 0, 0, 0), params)["q"] == -1


def test_zero_clamp():
    params = RowParameters(black_hg=100, gain_hg=UNITY, crossover=4095)
    steps = linearize_steps(50, 0, pack_record(20, 0, 0, 0), params)
    assert steps["d"] == -70 and steps["q"] < 0
    assert steps["e"] == 0 and steps["r16"] == 6
    assert steps["y"] == 19


def test_upper_clamp():
    params = RowParameters(black_lg=0, gain_lg=0xFFFF, crossover=0)
    steps = linearize_steps(4095, 4095, pack_record(-128, 511, 255, 0), params)
    assert not steps["high"]
    assert steps["d"] == 4223
    assert steps["g"] == 73710
    assert steps["q"] == 1215927
    assert steps["e"] == model.E_MAX
    assert steps["r16"] == 2097411
    assert steps["y"] == 11585


def test_negative_threshold_selects_low_gain():
    params = RowParameters(crossover=500)
    steps = linearize_steps(0, 300, pack_record(0, 0, 0, 63), params)
    assert steps["th"] == -508 and not steps["high"]


def test_threshold_compare_is_strict():
    params = RowParameters(crossover=2000)
    assert linearize_steps(1999, 0, 0, params)["high"]
    assert not linearize_steps(2000, 0, 0, params)["high"]


def test_trim_floors():
    params = RowParameters(black_hg=0, gain_hg=1000, crossover=4095)
    assert linearize_steps(1, 0, pack_record(0, -1, 0, 0), params)["g"] == 999
    assert linearize_steps(1, 0, pack_record(0, -512, 0, 0), params)["g"] == 875


def test_merge_after_both_values_is_the_same():
    rng = random.Random(3)
    for _ in range(20000):
        params = RowParameters(rng.randint(0, 4095), rng.randint(0, 4095), rng.randint(0, 0xFFFF),
                               rng.randint(0, 0xFFFF), rng.randint(0, 4095))
        hg, lg, record = rng.randint(0, 4095), rng.randint(0, 4095), rng.getrandbits(32)
        offset, trim, variance, code = model.unpack_record(record)

        def electrons(s, b, gain):
            q = ((s - b - offset) * (gain * (4096 + trim) // 4096) + 128) // 256
            return min(max(q, 0), model.E_MAX)
        high = electrons(hg, params.black_hg, params.gain_hg)
        low = electrons(lg, params.black_lg, params.gain_lg)
        e = high if hg < params.crossover - 16 * code else low
        assert linearize(hg, lg, record, params) == model.math.isqrt(64 * (2 * e + 6 + variance))


def test_never_reached_clamps():
    rng = random.Random(4)
    corners = [0, 1, 4094, 4095]
    for _ in range(20000):
        params = RowParameters(rng.choice(corners), rng.choice(corners),
                               rng.choice([0, 1, 0xFFFF]), rng.choice([0, 1, 0xFFFF]),
                               rng.choice(corners))
        record = pack_record(rng.choice([-128, 127, 0]), rng.choice([-512, 511, 0]),
                             rng.choice([0, 255]), rng.choice([0, 63]))
        steps = linearize_steps(rng.choice(corners), rng.choice(corners), record, params)
        assert steps["r16"] >= 6
        assert 19 <= steps["y"] <= 11585
        assert -4222 <= steps["d"] <= 4223 and 0 <= steps["g"] < 1 << 17


def test_beat_packing():
    params = RowParameters(black_hg=0, gain_hg=UNITY, crossover=4095)
    pixels = 0
    for i in range(8):
        pixels |= pack_pixel(100 * (i + 1), 0) << (24 * i)
    out = model.compute_beat(pixels, 0, params)
    for i in range(8):
        assert out >> (16 * i) & 0xFFFF == linearize(100 * (i + 1), 0, 0, params)


# ============================================================================
# Registers
# ============================================================================

def test_register_reset_values_and_masks():
    block = Linearizer()
    assert block.read_register(model.ADDR_ID) == 0x464C0100
    assert block.read_register(head_address(3, model.GAIN)) == 0x08000800
    assert block.read_register(head_address(3, model.CROSSOVER)) == 0xFFF
    assert block.read_register(head_address(3, model.LINE_PERIOD)) == 0x080000
    assert block.read_register(head_address(3, model.LINE_STATUS)) == 0x080000
    block.write_register(head_address(2, model.BLACK), 0xFFFFFFFF)
    assert block.read_register(head_address(2, model.BLACK)) == 0x0FFF0FFF
    block.write_register(head_address(2, model.GAIN), 0x12345678, strobe=0b0101)
    assert block.read_register(head_address(2, model.GAIN)) == 0x08340878
    block.write_register(model.ADDR_ID, 0)
    block.write_register(0x040, 0x55)
    block.write_register(head_address(2, model.LINE_STATUS), 0x55)
    assert block.read_register(model.ADDR_ID) == 0x464C0100
    assert block.read_register(0x040) == 0
    assert block.read_register(head_address(2, model.LINE_STATUS)) == 0x080000


def test_counters_saturate_and_clear():
    block = Linearizer()
    for _ in range(0x10005):
        block._event("pix_length")
    assert block.read_register(model.ADDR_PIX_LENGTH_COUNT) == 0xFFFF
    block._event("bad_slot")
    assert block.read_register(model.ADDR_STATUS) == 0b1010
    block.write_register(model.ADDR_STATUS, 0b0010)
    assert block.read_register(model.ADDR_STATUS) == 0b1000
    assert block.read_register(model.ADDR_PIX_LENGTH_COUNT) == 0
    assert block.read_register(model.ADDR_BAD_SLOT_COUNT) == 1


# ============================================================================
# Framing and slots
# ============================================================================

PARAMS = RowParameters(black_hg=100, black_lg=100, gain_hg=UNITY, gain_lg=8 * UNITY)


def send_cal(block, tag, length=256, tlast_at=255):
    for b in range(length):
        block.accept_cal(tag, b == tlast_at, 0x01010101 * (b & 0x3F))


def send_pix(block, tag, length=256, tlast_at=255):
    results = []
    for b in range(length):
        results.append(block.accept_pix(tag, b == tlast_at, pack_pixel(500 + b, 300) * 0x1000001))
    return results


def computed(results):
    return all(r != 0 for r in results)


def zeroed(results):
    return all(r == 0 for r in results)


def test_paired_rows():
    block = Linearizer()
    for r in range(3):
        send_cal(block, make_tag(r, r))
    assert not block.cal_ready()
    assert computed(send_pix(block, make_tag(0, 0)))
    assert block.cal_ready()
    assert block.expect_values()[:5] == [0, 0, 0, 0, 0]


def test_short_and_unterminated_calibration_rows():
    block = Linearizer()
    send_cal(block, make_tag(0, 1), length=200, tlast_at=199)
    send_cal(block, make_tag(0, 2), tlast_at=None)
    assert zeroed(send_pix(block, make_tag(0, 1)))
    assert zeroed(send_pix(block, make_tag(0, 2)))
    assert block.expect_values()[:5] == [0b1001, 2, 0, 0, 2]
    assert not block.read_order


def test_short_pixel_row_is_computed():
    block = Linearizer()
    send_cal(block, make_tag(0, 1))
    send_cal(block, make_tag(0, 2))
    assert computed(send_pix(block, make_tag(0, 1), length=100, tlast_at=99))
    assert computed(send_pix(block, make_tag(0, 2)))
    assert block.expect_values()[:5] == [0b0010, 0, 1, 0, 0]


def test_long_pixel_row():
    block = Linearizer()
    send_cal(block, make_tag(0, 1))
    send_cal(block, make_tag(0, 2))
    results = send_pix(block, make_tag(0, 1), length=257, tlast_at=256)
    assert computed(results[:256]) and results[256] == 0
    assert computed(send_pix(block, make_tag(0, 2)))
    assert block.expect_values()[:5] == [0b0110, 0, 2, 1, 0]


def test_lost_calibration_row():
    block = Linearizer()
    send_cal(block, make_tag(0, 1))
    send_cal(block, make_tag(0, 3))
    assert computed(send_pix(block, make_tag(0, 1)))
    assert zeroed(send_pix(block, make_tag(0, 2)))
    assert computed(send_pix(block, make_tag(0, 3)))
    assert block.expect_values()[:5] == [0b0100, 0, 0, 1, 0]


def test_lost_pixel_row():
    block = Linearizer()
    for r in (1, 2, 3):
        send_cal(block, make_tag(0, r))
    assert computed(send_pix(block, make_tag(0, 1)))
    send_cal(block, make_tag(0, 4))
    assert zeroed(send_pix(block, make_tag(0, 3)))
    assert computed(send_pix(block, make_tag(0, 4)))
    assert block.expect_values()[:5] == [0b0100, 0, 0, 1, 0]
    assert not block.read_order


def test_stale_release_of_filling_slot():
    block = Linearizer()
    for r in (1, 2):
        send_cal(block, make_tag(0, r))
    assert computed(send_pix(block, make_tag(0, 1)))
    send_cal(block, make_tag(0, 3), length=10, tlast_at=None)
    assert zeroed(send_pix(block, make_tag(0, 3)))
    assert block.slots[2].state == model.FILLING and block.slots[2].discard
    send_cal(block, make_tag(0, 3), length=246, tlast_at=245)
    assert block.slots[2].state == model.EMPTY and not block.read_order


def test_reset_in_mid_row():
    block = Linearizer()
    for r in (0, 1, 2):
        send_cal(block, make_tag(r, r))
    send_pix(block, make_tag(0, 0))
    send_cal(block, make_tag(3, 3), length=100, tlast_at=None)
    send_pix(block, make_tag(1, 1), length=100, tlast_at=None)
    block.core_reset()
    send_cal(block, make_tag(3, 3), length=156, tlast_at=155)
    send_cal(block, make_tag(4, 4))
    assert zeroed(send_pix(block, make_tag(1, 1), length=156, tlast_at=155))
    send_cal(block, make_tag(5, 5))
    assert zeroed(send_pix(block, make_tag(3, 3)))
    assert computed(send_pix(block, make_tag(4, 4)))
    assert block.expect_values()[:5] == [0b1111, 1, 1, 1, 2]


# ============================================================================
# Alignment
# ============================================================================

def test_loop_example():
    integrator, correction = model.loop_step(0, 3210, 100, 256, 16, 0x0A0000)
    assert (integrator, correction) == (160, 2720)
    assert model.line_period(0x0A0000, correction) == 0x09F560
    integrator, correction = model.loop_step(integrator, 3210, 100, 256, 16, 0x0A0000)
    assert (integrator, correction) == (320, 2880)


def test_loop_error_wraps():
    assert model.loop_error(0x0005, 2047) == 37
    assert model.loop_error(0xFFF6, 0) == -10
    assert model.loop_error(0x8000, 0) == -32768


def test_loop_clamps_hold_integrator():
    integrator, correction = model.loop_step(0, 3300, 100, 256, 256, 0x080000)
    assert (integrator, correction) == (0, 25600)
    assert model.line_period(0x080000, correction) == 0x080000
    integrator, correction = model.loop_step(0, 3240, 100, -30000 & 0xFFFF, -2000 & 0xFFFF, 0xF80000)
    assert (integrator, correction) == (0, -1200000)
    assert model.line_period(0xF80000, correction) == 0xFFFFFF


def test_loop_update_rules():
    block = Linearizer()
    block.write_register(head_address(0, model.KP), 256)
    block.write_register(head_address(0, model.KI), 16)
    block.write_register(head_address(0, model.LINE_PERIOD), 0x0A0000)
    block.write_register(head_address(1, model.KP), 256)
    for head in (0, 1):
        send_cal(block, make_tag(head, 100))
    block.galvo(0, 3210)
    block.galvo(1, 3210)
    send_pix(block, make_tag(0, 100))
    send_pix(block, make_tag(1, 100))
    assert block.read_register(head_address(0, model.LINE_STATUS)) == 0x800A0000
    block.write_register(head_address(0, model.TRIGGER), 1)
    send_cal(block, make_tag(0, 100))
    send_cal(block, make_tag(0, 100), length=100, tlast_at=99)
    send_pix(block, make_tag(0, 100))
    assert block.read_register(head_address(0, model.LINE_STATUS)) == 0x8009F560
    send_pix(block, make_tag(0, 100), length=100, tlast_at=99)
    assert block.read_register(head_address(0, model.LINE_STATUS)) == 0x8009F560
    block.write_register(head_address(0, model.TRIGGER), 0)
    assert block.read_register(head_address(0, model.LINE_STATUS)) == 0x800A0000


def test_cfg_reset_keeps_streams():
    block = Linearizer()
    block.write_register(head_address(0, model.TRIGGER), 1)
    block.write_register(head_address(0, model.KP), 256)
    block.write_register(head_address(0, model.LINE_PERIOD), 0x0A0000)
    block.write_register(head_address(0, model.BLACK), 0x00640064)
    send_cal(block, make_tag(0, 100))
    block.galvo(0, 3210)
    send_pix(block, make_tag(0, 100))
    assert block.read_register(head_address(0, model.LINE_STATUS)) == 0x8009F600
    send_cal(block, make_tag(0, 101))
    block.cfg_reset()
    assert block.read_register(head_address(0, model.BLACK)) == 0
    assert block.read_register(head_address(0, model.LINE_STATUS)) == 0x80080000
    assert block.slots[1].params.black_hg == 100
    assert computed(send_pix(block, make_tag(0, 101)))


def test_trigger_edges():
    assert model.trigger_edges([1 << 19] * 5000) == [2047, 4095]
    assert model.trigger_edges([(1 << 19) + 128] * 8200) == [2048, 4096, 6145, 8193]
    enables = [False] * 10 + [True] * 3000
    assert model.trigger_edges([1 << 19] * 3010, enables) == [2057]
    periods = [1 << 19] * 2100 + [(1 << 19) + 512] * 5000
    assert model.trigger_edges(periods) == [2047, 4095, 6145]


# ============================================================================
# Case order
# ============================================================================

def small_case(gated):
    """Lost pixel row: whether its successor releases two slots depends on the gate."""
    rng = random.Random(5)
    case = Case()
    tags = [make_tag(0, r) for r in (1, 2, 3)]
    for tag in tags:
        for b in range(256):
            case.cal.append(Beat(tag, b == 255, rng.getrandbits(256)))
    for tag in (tags[0], tags[2]):
        for b in range(256):
            case.pix.append(Beat(tag, b == 255, rng.getrandbits(192)))
    if gated:
        case.pix[256].gate = 768
    return case


def test_timing_check_accepts_gated_case():
    model.check_timing_independent(small_case(True), runs=10)


def test_timing_check_rejects_ungated_case():
    try:
        model.check_timing_independent(small_case(False), runs=10)
    except AssertionError:
        return
    raise AssertionError("an order-dependent case was accepted")


def test_errors_case_releases_a_filling_slot_in_every_slot():
    import gen_cases
    build, seed = gen_cases.CASES["errors"]
    trace = model.run_case(build(random.Random(seed)).build()).trace
    discarded = [entry[1] for entry in trace if entry[0] == "cal_end" and entry[4] == model.EMPTY]
    assert sorted(discarded) == [0, 1, 2]


def test_cases_read_a_kept_slot_again():
    import gen_cases
    for name in ("errors", "short_rows"):
        build, seed = gen_cases.CASES[name]
        trace = model.run_case(build(random.Random(seed)).build()).trace
        starts = [entry for entry in trace if entry[0] == "pix_start"]
        assert any(first[1] == second[1] and first[4] and not second[4]
                   for first, second in zip(starts, starts[1:])), name


def test_case_files_format():
    import gen_cases
    with tempfile.TemporaryDirectory() as folder:
        case = gen_cases.case_idle(random.Random(1)).build()
        result = model.run_case(case)
        gen_cases.write_case(Path(folder), case, result)
        lines = (Path(folder) / "expect.hex").read_text().splitlines()
        assert lines[0].startswith("// generated by model/gen_cases.py")
        assert len(lines) == 15 and all(len(line) == 8 for line in lines[1:])
        sizes = [int(v, 16) for v in (Path(folder) / "sizes.hex").read_text().splitlines()[1:]]
        assert sizes == [len(case.registers), 0, 0, 0, 0, 0]
        registers = (Path(folder) / "registers.hex").read_text().splitlines()[1:]
        assert all(len(line) == 12 for line in registers)


# ============================================================================
# Runner
# ============================================================================

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
