# ============================================================================
# test_model.py : checks of the reference model and its cases
# ============================================================================
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import fit_image
import gen_cases
import iqc_model as model

ONE20 = 1 << 20


@pytest.fixture(scope="module")
def built():
    return gen_cases.build()


# ----------------------------------------------------------------------------
# Package and sine table
# ----------------------------------------------------------------------------
def test_taps_parsed(tmp_path):
    package = tmp_path / "pkg.sv"
    package.write_text("package p;\n  localparam int TAPS        = 7;\nendpackage\n")
    assert model.read_taps(package) == 7
    package.write_text("package p;\nendpackage\n")
    with pytest.raises(ValueError):
        model.read_taps(package)
    assert 4 <= model.TAPS <= 8


def test_sine_table_entries():
    # 1023 sin(pi/2 (i + 0.5) / 256): 3.139, 9.415, 725.586, 1022.995
    assert model.SINE_TABLE[0] == 3
    assert model.SINE_TABLE[1] == 9
    assert model.SINE_TABLE[128] == 726
    assert model.SINE_TABLE[255] == 1023
    assert len(model.SINE_TABLE) == 256


def test_sine_quadrants():
    assert model.sine(0) == 3
    assert model.sine(1 << 22) == 1023
    assert model.sine(2 << 22) == -3
    assert model.sine(3 << 22) == -1023
    assert model.sine((1 << 14) | (1 << 22)) == model.SINE_TABLE[254]
    assert model.cosine(0) == 1023
    assert model.cosine(3 << 22) == 3


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def test_div_signs_and_faults():
    assert model.div(7, 2) == (3, None)
    assert model.div(-7, 2) == (-3, None)
    assert model.div(7, -2) == (-3, None)
    assert model.div(-7, -2) == (3, None)
    assert model.div(5, 0) == (0, "zero")
    assert model.div(((1 << 31) - 1) * 3, 3) == ((1 << 31) - 1, None)
    assert model.div((1 << 31) * 5, 5)[1] == "overflow"
    assert model.div(-(1 << 31), 1)[1] == "overflow"


def test_rounding_and_narrowing():
    assert model.rhu(512, 10) == 1
    assert model.rhu(-512, 10) == 0
    assert model.rhu(-513, 10) == -1
    assert model.nar(16 * (1 << 23)) == (1 << 23) - 1
    assert model.nar(-17) == -2
    assert model.sat(5000, 12) == 2047
    assert model.sat(-5000, 12) == -2048


# ----------------------------------------------------------------------------
# Compensator
# ----------------------------------------------------------------------------
def window(value):
    return [value] * model.TAPS


def test_compensator_identity_and_rounding():
    hqq, hqi = model.identity_taps()
    assert model.compensate([0, 0, 1234, 0, 0, 0][:model.TAPS], [0, 0, -77, 0, 0, 0][:model.TAPS], hqq, hqi) == (1234, -77)
    half = [0] * model.TAPS
    half[model.REF_TAP] = 512
    zero = [0] * model.TAPS
    assert model.compensate(window(0), window(1), half, zero)[1] == 1
    assert model.compensate(window(0), window(-1), half, zero)[1] == 0
    assert model.compensate(window(0), window(3), half, zero)[1] == 2
    assert model.compensate(window(0), window(-3), half, zero)[1] == -1


def test_compensator_saturation():
    low = [-2048] * model.TAPS
    high = [2047] * model.TAPS
    assert model.compensate(window(-2048), window(-2048), low, low)[1] == 2047
    assert model.compensate(window(-2048), window(-2048), high, high)[1] == -2048
    assert model.compensate(window(2047), window(2047), high, high)[1] == 2047


def test_latency_eight_clocks():
    comp = model.Compensator()
    outputs = [comp.clock(5 if edge == 0 else 0, -7 if edge == 0 else 0) for edge in range(12)]
    # Launched ahead of edge 0, so taken at edge 0 and out after edge 7
    assert outputs[7] == (5, -7)
    assert all(out == (0, 0) for edge, out in enumerate(outputs) if edge != 7)


def test_swap_applies_to_whole_samples():
    hqq = [0] * model.TAPS
    hqi = [0] * model.TAPS
    hqq[model.REF_TAP] = 2048 - 1
    hqi[0] = 300
    comp = model.Compensator()
    comp.write_shadow(hqq, hqi)
    stream_i = [(37 * n) % 1500 - 700 for n in range(40)]
    stream_q = [(53 * n) % 1700 - 800 for n in range(40)]
    outputs = [comp.clock(stream_i[e], stream_q[e], swap=(e == 20)) for e in range(40)]
    old = model.compensate_stream(stream_i, stream_q, *model.identity_taps())
    new = model.compensate_stream(stream_i, stream_q, hqq, hqi)
    # Output after edge e belongs to input sample e - 5 (newest in its window)
    kinds = []
    for edge in range(12, 40):
        n = edge - 5
        as_old = outputs[edge] == (old[0][n], old[1][n])
        as_new = outputs[edge] == (new[0][n], new[1][n])
        assert as_old or as_new
        kinds.append("new" if as_new and not as_old else "old" if as_old and not as_new else "both")
    switched = [kind for kind in kinds if kind != "both"]
    assert switched[0] == "old" and switched[-1] == "new"
    assert switched == sorted(switched, key=lambda kind: kind == "new")


def test_generator_selected_uses_identity():
    hqq = [100] * model.TAPS
    hqi = [-50] * model.TAPS
    comp = model.Compensator()
    comp.write_shadow(hqq, hqi)
    comp.clock(0, 0, swap=True)
    generator = model.Generator()
    start = 4
    held = {}
    for edge in range(start + 40):
        gen_i, gen_q = generator.output
        held[edge] = comp.clock(0, 0, gen_sel=edge > start, gen_i=gen_i, gen_q=gen_q)
        generator.clock(restart=(edge == start), inc1=0x123456, inc2=0x13B456, level=1500)
    for n in range(25):
        assert held[start + 10 + n] == model.generator_sample(n, 0x123456, 0x13B456, 1500)
    assert comp.active == (hqq, hqi)


# ----------------------------------------------------------------------------
# Saturation flag
# ----------------------------------------------------------------------------
def sum_taps():
    """Q result Q + I / 2 of the sample at tap 2, rounded half up."""
    hqq = [0] * model.TAPS
    hqi = [0] * model.TAPS
    hqq[model.REF_TAP] = 1024
    hqi[model.REF_TAP] = 512
    return hqq, hqi


def swapped_compensator():
    comp = model.Compensator()
    comp.write_shadow(*sum_taps())
    comp.clock(0, 0, swap=True)
    for _ in range(10):
        comp.clock(0, 0)
    return comp


def run_one(comp, sample_i, sample_q, edges=12, clear_at=None):
    """Drive one sample, taken at edge 0, then zeros. Returns the outputs,
    clip flags and SAT as held after each edge."""
    outputs, clips, flags = [], [], []
    for edge in range(edges):
        drive = (sample_i, sample_q) if edge == 0 else (0, 0)
        outputs.append(comp.clock(*drive, sat_clear=(edge == clear_at)))
        clips.append(comp.clip)
        flags.append(comp.sat)
    return outputs, clips, flags


@pytest.mark.parametrize("sample_i, sample_q, expected", [
    (1, 2047, 2048),
    (3, 2047, 2049),
    (2047, 2047, 3071),
    (-2, -2048, -2049),
    (-3, -2048, -2049),
    (-2048, -2048, -3072),
])
def test_rounded_sum_beyond_a_limit(sample_i, sample_q, expected):
    hqq, hqi = sum_taps()
    window_i = [0] * model.TAPS
    window_q = [0] * model.TAPS
    window_i[model.REF_TAP] = sample_i
    window_q[model.REF_TAP] = sample_q
    assert model.rounded_sum(window_i, window_q, hqq, hqi) == expected
    assert model.is_limited(expected)


@pytest.mark.parametrize("sample_i, sample_q, expected", [
    (0, 2047, 2047),
    (-1, 2047, 2047),
    (0, 2046, 2046),
    (2, 2045, 2046),
    (-1, -2048, -2048),
    (0, -2048, -2048),
    (-2, -2046, -2047),
    (0, -2047, -2047),
])
def test_at_or_within_one_lsb_of_a_limit(sample_i, sample_q, expected):
    comp = swapped_compensator()
    outputs, clips, flags = run_one(comp, sample_i, sample_q)
    assert outputs[7] == (sample_i, expected)
    assert not any(clips) and not any(flags)


@pytest.mark.parametrize("sample_i, sample_q, limit", [(1, 2047, 2047), (-2, -2048, -2048)])
def test_sat_set_as_the_clipped_sample_leaves(sample_i, sample_q, limit):
    comp = swapped_compensator()
    outputs, clips, flags = run_one(comp, sample_i, sample_q)
    assert outputs[7] == (sample_i, limit)
    assert clips == [edge == 6 for edge in range(12)]
    assert flags == [edge >= 7 for edge in range(12)]


def test_sat_held_until_cleared():
    comp = swapped_compensator()
    run_one(comp, 1, 2047)
    for _ in range(100):
        comp.clock(0, 0)
        assert comp.sat
    comp.clock(0, 0, sat_clear=True)
    assert not comp.sat
    for _ in range(20):
        comp.clock(0, 2047)
        assert not comp.sat


@pytest.mark.parametrize("clear_at, left", [(5, True), (6, True), (7, True), (8, False), (9, False)])
def test_clip_in_the_clock_of_a_clear_wins(clear_at, left):
    comp = swapped_compensator()
    _, _, flags = run_one(comp, 3, 2047, clear_at=clear_at)
    assert flags[7] and flags[-1] is left


def test_sample_reset_clears_sat():
    comp = swapped_compensator()
    run_one(comp, 1, 2047)
    assert comp.sat
    comp.reset()
    assert not comp.sat and not comp.clip
    for _ in range(20):
        comp.clock(2047, 2047)
    assert not comp.sat


def test_generator_through_identity_never_sets_sat():
    comp = model.Compensator()
    comp.write_shadow(*sum_taps())
    comp.clock(0, 0, swap=True)
    for _ in range(20):
        comp.clock(2047, 2047, gen_sel=True, gen_i=2047, gen_q=2047)
        assert not comp.sat


# ----------------------------------------------------------------------------
# Generator, capture and correlator
# ----------------------------------------------------------------------------
def test_generator_first_sample():
    # cos(0) = 1023 and sin(0) = 3 for each tone, scaled by 1024 / 2048
    assert model.generator_sample(0, 0x10000, 0x18000, 1024) == (1023, 3)
    assert model.generator_sample(0, 0, 0, 2047) == (2045, 6)


def test_capture_packing():
    samples = [(5 * j + 1) % 4096 for j in range(2048)]
    words_a, words_b = model.pack_capture(samples)
    assert len(words_a) == 512 and len(words_b) == 512
    assert words_a[0] == samples[0] | samples[1] << 16
    assert words_b[0] == samples[1024] | samples[1025] << 16
    assert all(word & 0xF000F000 == 0 for word in words_a + words_b)
    assert model.unpack_capture(words_a, words_b) == samples


def test_correlator_constant_input():
    words = model.correlate([1] * 2048, 0, 0)
    # A1re = 2048 x 1023, A1im = -2048 x 3, both rounded by 2^4
    assert words == [130944, -384, 130944, -384]


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
def test_ldl_two_by_two():
    matrix = [[4 * ONE20, 2 * ONE20], [2 * ONE20, 3 * ONE20]]
    lower, diag = model.ldl_factor(matrix, 0x10000)
    assert diag == [4 * ONE20, 2 * ONE20]
    assert lower[1][0] == ONE20 // 2
    y, z, t = model.ldl_solve(lower, diag, [4 * ONE20, 4 * ONE20])
    assert y == [4 * ONE20, 2 * ONE20]
    assert z == [ONE20, ONE20]
    assert t == [ONE20 // 2, ONE20]


def test_ldl_pivot_errors():
    with pytest.raises(model.CalError) as fault:
        model.ldl_factor([[ONE20, 2 * ONE20], [2 * ONE20, ONE20]], 1)
    assert fault.value.code == model.ERR_PIVOT
    with pytest.raises(model.CalError) as fault:
        model.ldl_factor([[0x8000, 0], [0, ONE20]], 0x10000)
    assert fault.value.code == model.ERR_PIVOT


def test_point_error_faults():
    with pytest.raises(model.CalError) as fault:
        model.point_error([1000, 1000, 5, 5], [1000, 1000, 0, 0])
    assert fault.value.code == model.ERR_REF_ZERO
    # D1re = 256 gives b = 1, and D2re = 2^20 gives a quotient of 2^32
    with pytest.raises(model.CalError) as fault:
        model.point_error([256 << 8, 0, 1 << 28, 0], [0, 0, 0, 0])
    assert fault.value.code == model.ERR_DIV_OVF
    # D2 / D1 = 256 / 512 is 0.5 in scale 2^20
    assert model.point_error([512 << 8, 0, 1 << 16, 0], [0, 0, 0, 0]) == (1 << 19, 0)


def test_points_refused():
    config = model.Config(npoints=model.TAPS - 1)
    assert model.calibrate(config, model.Loop()).error == model.ERR_POINTS
    config = model.Config(npoints=33)
    assert model.calibrate(config, model.Loop()).error == model.ERR_POINTS


def test_solver_memory_layout(built):
    assert model.meas_address(5, 1, 2) == 0x2E
    assert model.meas_address(31, 1, 3) == 255
    _, _, result, _ = built["basic"]
    memory = model.meas_memory(result.words)
    assert memory[model.meas_address(3, 0, 1)] == model.to_unsigned(result.words[(3, 0)][1], 32)
    norm = model.norm_memory(result)
    assert norm[0] == result.diag[0]
    assert norm[2] == result.diag[1]
    assert norm[1] == model.to_unsigned(result.lower[1][0], 32)
    assert norm[136] == model.to_unsigned(result.rhs[0], 32)
    assert norm[153] == model.to_unsigned(result.errors[0][1], 32)


# ----------------------------------------------------------------------------
# Testbench loop
# ----------------------------------------------------------------------------
def test_loop_against_clocked_units():
    config = model.Config(cap_delay=5 + 9)
    loop = model.Loop()
    inc1, inc2, level = 0x0C2000, 0x0CA000, 0x700
    samples = model.loop_capture(config, loop, inc1, inc2, level)

    generator = model.Generator()
    comp = model.Compensator()
    start = 3
    held = {}
    detector = {}
    for edge in range(start + 2 + config.cap_delay + 64):
        gen_i, gen_q = generator.output
        held[edge] = comp.clock(0, 0, gen_sel=edge > start, gen_i=gen_i, gen_q=gen_q)
        generator.clock(restart=(edge == start), inc1=inc1, inc2=inc2, level=level)
        if edge - 1 in held:
            out_i, out_q = held[edge]
            analog_q = (loop.g0 * out_q + loop.g1 * held[edge - 1][1] + loop.p0 * out_i) >> 10
            envelope = out_i * out_i + analog_q * analog_q
            detector[edge + loop.loop_delay] = min(4095, (envelope >> 11) + loop.det_offset)
    first = start + 2 + config.cap_delay
    assert [detector[first + j] for j in range(60)] == samples[:60]


def test_loop_branches_agree():
    config = model.Config(cap_delay=100)
    identity = model.identity_taps()
    plain = model.loop_capture(config, model.Loop(), 0x0C2000, 0x0CA000, 0x700)
    through = model.loop_capture(config, model.Loop(), 0x0C2000, 0x0CA000, 0x700, *identity)
    assert plain == through


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def test_case_files_current(built):
    assert gen_cases.stale_cases(built) == []


def test_changed_tap_is_stale(built, tmp_path):
    for name, (_, _, _, text) in built.items():
        (tmp_path / f"cal_{name}.hex").write_text(text)
    assert gen_cases.stale_cases(built, tmp_path) == []
    path = tmp_path / "cal_basic.hex"
    lines = path.read_text().splitlines()
    tap_line = 1 + gen_cases.TAP_BASE + model.REF_TAP
    lines[tap_line] = f"{(int(lines[tap_line], 16) + 1) & 0xFFFFFFFF:08x}"
    path.write_text("\n".join(lines) + "\n")
    assert gen_cases.stale_cases(built, tmp_path) == ["basic"]


def test_case_format(built):
    for name, (config, loop, result, text) in built.items():
        lines = text.splitlines()
        assert lines[0] == gen_cases.HEADER
        words = gen_cases.parse(text)
        assert len(words) == 64
        assert words[14] == model.TAPS
        assert words[13] == result.error
        assert model.to_signed(words[10], 32) == loop.g1


def test_error_cases(built):
    assert built["few_points"][2].error == model.ERR_POINTS
    assert built["repeated"][2].error == model.ERR_PIVOT
    assert built["div_ovf"][2].error == model.ERR_DIV_OVF
    assert model.to_signed(built["div_ovf"][0].pivot_min, 32) < 0
    identity = model.identity_taps()
    for name in ("few_points", "repeated", "div_ovf"):
        words = gen_cases.parse(built[name][3])
        taps = [model.to_signed(word, 32) for word in words[16:16 + 2 * model.TAPS]]
        assert taps == identity[0] + identity[1]


def test_calibrations_correct_the_loop(built):
    for name in ("basic", "second"):
        config, loop, result, _ = built[name]
        assert result.error == model.ERR_NONE
        assert result.hqq != model.identity_taps()[0]
        for _, _, before, after, measured in gen_cases.image_report(config, loop, result):
            assert after < before - 15
            assert measured < -45


def test_saturating_case_reaches_the_tap_limit(built):
    _, _, result, text = built["saturate"]
    assert result.error == model.ERR_NONE
    assert 2047 in result.hqq + result.hqi
    words = gen_cases.parse(text)
    taps = [model.to_signed(word, 32) for word in words[16:16 + 2 * model.TAPS]]
    assert taps == result.hqq + result.hqi


def test_misaligned_capture_fails_to_correct(built):
    config, loop, _, _ = built["basic"]
    shifted = model.Config(**{**vars(config), "cap_delay": 64})
    result = model.calibrate(shifted, loop)
    rows = gen_cases.image_report(shifted, loop, result)
    assert max(after for _, _, _, after, _ in rows) > max(before for _, _, before, _, _ in rows)


# ----------------------------------------------------------------------------
# Reference tap study
# ----------------------------------------------------------------------------
# Least improvement of the worst image, in dB, with the reference at tap 2.
# At TAPS = 4 the filters reach only one sample behind the reference, so the
# skew gains about 4 dB against the ripple's 30 dB.
REFERENCE_GAIN_DB = {
    "gain 1 + 0.05 cos w": 20,
    "skew 0.02 sample":    3,
}


def test_reference_at_tap_two_fits_better():
    for name, mismatch in fit_image.mismatches().items():
        images = {}
        for reference in (2, 0):
            w, gain, taps = fit_image.fit(mismatch, reference)
            images[reference] = fit_image.image_db(gain * fit_image.response(taps, reference, w))[0]
        assert images[2] < images[0] - REFERENCE_GAIN_DB[name]
