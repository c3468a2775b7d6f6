import filecmp
import math
import pathlib
import re
import subprocess
import sys

import numpy as np
import pytest

from . import detector, float_reference, kf_model, kf_ops

ROOT = pathlib.Path(__file__).resolve().parents[1]
PHASES = {}
for operation in kf_ops.LAYER_STEP:
    PHASES.setdefault(operation.phase, []).append(operation)


def operation(a, b, c="ZERO", shift=0, **marks):
    return kf_ops.Operation("test", "S00", a, b, c, shift, **marks)


def evaluate(op, a, b, c=0, exponent=0):
    words = {name: 0 for name in kf_ops.WORDS}
    words.update({"C_PP": a, "C_PZ": b, "S00": c})
    counters = kf_model.Counters()
    result = kf_model.execute(op, words, {}, exponent, counters)
    return result, counters


def configured_block(**registers):
    block = kf_model.Block(6)
    detector.configure(block)
    for address, value in registers.items():
        block.write_reg(getattr(kf_model, address), value)
    return block


# OPERATION ARITHMETIC
@pytest.mark.parametrize("product, shift, expected", [
    (5, 0, 5), (5, 1, 3), (-5, 1, -2), (6, 2, 2), (-6, 2, -1), (-7, 2, -2),
    (2 ** 30, 31, 1), (2 ** 30, 32, 0), (-(2 ** 30), 40, 0), (3, -4, 48), (-3, -15, -98304),
])
def test_rounded_product(product, shift, expected):
    assert kf_model.rounded_product(product, shift) == expected


def test_round_negate_and_accumulate():
    op = operation("C_PP", "C_PZ", "DST", 2, negate=True)
    result, counters = evaluate(op, -3, 2, c=10)
    assert result == 10 - kf_model.rounded_product(-6, 2)
    assert counters["saturations"] == 0


def test_saturation_counted_once():
    op = operation("C_PP", "C_PZ", "DST", 0)
    result, counters = evaluate(op, 32767, 32767, c=32767)
    assert result == 32767
    assert counters["saturations"] == 1
    result, counters = evaluate(operation("C_PP", "C_PZ", "DST", 0, negate=True), 32767, 2, c=-100)
    assert result == -32768
    assert counters["saturations"] == 1


def test_wrap_keeps_low_bits():
    op = operation("C_PP", "C_PZ", "DST", 0, wrap=True)
    result, counters = evaluate(op, 100, 1, c=32700)
    assert result == kf_model.signed(32800)
    assert counters["saturations"] == 0


def test_floor_raises_to_one():
    op = operation("C_PP", "C_PZ", "DST", 0, negate=True, floor=True)
    result, counters = evaluate(op, 20, 1, c=5)
    assert result == 1
    assert counters["variance_floor"] == 1
    result, counters = evaluate(op, 4, 1, c=5)
    assert result == 1
    assert counters["variance_floor"] == 0
    result, counters = evaluate(op, 32767, 2, c=-32768)
    assert result == 1
    assert counters["variance_floor"] == 1
    assert counters["saturations"] == 1


def test_exponent_shift():
    op = operation("C_PP", "C_PZ", "ZERO", 17, exponent=True)
    assert evaluate(op, 1000, 1000, exponent=7)[0] == kf_model.rounded_product(10 ** 6, 10)
    assert evaluate(op, 1000, 3, exponent=20)[0] == 3000 * 8
    result, counters = evaluate(op, 1000, 1000, exponent=30)
    assert result == 32767
    assert counters["saturations"] == 1
    plain = operation("C_PP", "C_PZ", "ZERO", 17)
    assert evaluate(plain, 1000, 1000, exponent=30)[0] == kf_model.rounded_product(10 ** 6, 17)


def test_operation_list_fits_ports():
    ops = kf_ops.LAYER_STEP
    assert len(ops) == 65
    for op in ops:
        assert op.a in kf_ops.A_CODE and op.b in kf_ops.B_CODE and op.c in kf_ops.C_CODE
        assert 0 <= op.shift <= 63
        dst = kf_ops.WORD_INDEX[op.dst]
        assert dst <= 34 or 38 <= dst <= 41
        if op.exponent:
            assert op.shift - 30 >= -16
    assert [op.dst for op in ops if op.floor] == ["N_PP", "N_ZZ", "N_KK", "N_TT"]
    assert {op.dst for op in ops if op.wrap} == {"X_P"}


# INVERSION UNIT
def test_recip_seed_table():
    assert kf_model.RECIP_SEED[0] == round(2 ** 29 / 16512)
    assert kf_model.RECIP_SEED[63] == round(2 ** 29 / 32640)
    assert len(kf_model.RECIP_SEED) == 64


def test_inversion_relative_error():
    generator = np.random.default_rng(7)
    dets = [1, 2, 3, 255, 256, 2 ** 14, 2 ** 20 + 1, 2 ** 29, 2 ** 30 - 1]
    dets += [int(value) for value in np.exp(generator.uniform(0, math.log(2 ** 30), 4000))]
    worst = 0.0
    for det in dets:
        reciprocal, exponent, fail, value = kf_model.invert(det, 0, 1, 0)
        assert not fail and value == det
        assert 1 <= exponent <= 30 and 16383 <= reciprocal <= 32767
        worst = max(worst, abs(reciprocal * 2.0 ** (exponent - 45) * det - 1))
    print(f"\ninversion: worst relative error of INVY x 2^(E-45) against 1/det {worst:.2e}")
    assert worst < 1.25e-4


def test_inversion_failure():
    assert kf_model.invert(9, 3, 1, 0) == (0, 0, True, 0)
    assert not kf_model.invert(10, 3, 1, 0)[2]
    assert kf_model.invert(2, 0, 5, 10)[2]
    assert not kf_model.invert(2, 0, 6, 10)[2]
    assert kf_model.invert(0, 0, 0, -5)[2]
    assert kf_model.invert(-4, 0, 1, -100)[2]


# LARGE PREDICTED TO MEASURED VARIANCE RATIO
def update_one_step(pp, meas_p, zz, meas_z, pz=0):
    words = {name: 0 for name in kf_ops.WORDS}
    words.update(C_PP=pp, C_ZZ=zz, C_PZ=pz, C_KK=100, C_TT=100)
    constants = {"MEAS_P": meas_p, "MEAS_Z": meas_z}
    counters = kf_model.Counters()
    for op in PHASES["innovation"]:
        kf_model.execute(op, words, constants, 0, counters)
    reciprocal, exponent, fail, _ = kf_model.invert(words["S00"], words["C_PZ"], words["S11"], 0)
    assert not fail
    words["INVY"] = reciprocal
    for phase in ("inverse", "gain", "covariance"):
        for op in PHASES[phase]:
            kf_model.execute(op, words, constants, exponent, counters)
    return words, counters


def test_single_fixed_inverse_format_goes_negative():
    inverse = round(2 ** 20 / (16761 + 16))
    assert inverse == 63
    assert 16761 - round(16761 * 16761 * inverse / 2 ** 20) == -118


def test_large_ratio_with_mantissa_and_exponent():
    words, counters = update_one_step(16761, 16, 16761, 16)
    expected = 16761 * 16 / (16761 + 16)
    print(f"\nP = 16761, R = 16 in both coordinates: N_PP {words['N_PP']}, N_ZZ {words['N_ZZ']}, float {expected:.3f}")
    assert abs(words["N_PP"] - expected) < 1
    assert abs(words["N_ZZ"] - expected) < 1
    assert counters["saturations"] == 0


def test_large_ratio_with_small_other_variance_is_floored():
    words, counters = update_one_step(16761, 16, 20, 13)
    print(f"\nP = 16761, R = 16, S11 = 33: N_PP {words['N_PP']} (float 15.985), floor events "
          f"{counters['variance_floor']}")
    assert words["N_PP"] >= 1
    assert counters["variance_floor"] >= 1
    for pp, zz in ((16761, 200), (8000, 60), (3000, 30), (400, 13)):
        words, _ = update_one_step(pp, 16, zz, 13)
        assert words["N_PP"] >= 1 and words["N_ZZ"] >= 1


# SEQUENCE TABLE
def parse_rom(columns):
    text = (ROOT / "rtl" / "kf_sequence_rom.sv").read_text()
    section = text.split(f"begin : g_columns_{columns}")[1].split("begin : g_columns_")[0]
    targets = {name: int(value) for name, value in re.findall(r"assign (\w+_pc) = 6'd(\d+);", section)}
    rows = {}
    for number, body in re.findall(r"6'd(\d+): begin\n(.*?)\n        end", section, re.S):
        row = {name: 0 for name in ("fetch0", "fetch1", "invert", "branch_det", "search", "wait_result",
                                    "skip_no_hit", "end_step")}
        fields = {}
        for name, value in re.findall(r"(\w+) = ([^;]+);", body):
            if value.startswith("{"):
                fields[name] = [int(item.split("'d")[1]) for item in value[1:-1].split(",")][::-1]
            elif "'b" in value:
                bits = value.split("'b")[1]
                if name.startswith("op_"):
                    fields[name] = [int(bit) for bit in reversed(bits)]
                else:
                    row[name] = int(bits)
        ops = []
        for column in range(columns):
            if fields.get("op_valid", [0] * columns)[column]:
                ops.append(kf_ops.Operation(
                    "rom", kf_ops.WORDS[fields["op_dst"][column]], kf_ops.A_SOURCES[fields["op_a"][column]],
                    kf_ops.B_SOURCES[fields["op_b"][column]], kf_ops.C_SOURCES[fields["op_c"][column]],
                    fields["op_shift"][column],
                    *(bool(fields.get("op_" + mark, [0] * columns)[column])
                      for mark in ("exponent", "negate", "wrap", "floor"))))
        row["ops"] = ops
        rows[int(number)] = row
    return rows, targets


def run_rom(block, rows, targets, seed, bank, counters):
    words = block.initial_words(seed)
    limits = block.limits()
    layer, pc, exponent, det_fail, found = 3, 0, 0, False, False
    rois, records = [], []
    while True:
        row = rows[pc]
        snapshot = dict(words)
        constants = block.constants(layer)
        updates = {op.dst: kf_model.execute(op, dict(snapshot), constants, exponent, counters)
                   for op in row["ops"]}
        assert len(updates) == len(row["ops"])
        next_pc = pc + 1
        if row["invert"]:
            reciprocal, new_exponent, new_fail, _ = kf_model.invert(snapshot["S00"], snapshot["C_PZ"],
                                                                    snapshot["S11"], block.det_floor())
            updates["INVY"] = reciprocal
        if row["fetch0"]:
            block.fetch0(updates, layer if pc == 0 else (layer - 1) % 4, seed["eta"])
        if row["fetch1"]:
            block.fetch1(updates, layer, seed["eta"])
        if row["search"]:
            bounds = kf_model.window(snapshot, limits, det_fail)
            rois.append(kf_model.roi_word(layer, seed["tag"], bounds, snapshot["G_ROW"], snapshot["G_COL"]))
            found = False
            if det_fail:
                counters.count("det_fail")
            else:
                best, cut = kf_model.select_hit(bank, layer, bounds, snapshot)
                if cut:
                    counters.count("search_cut")
                if best is not None:
                    found = True
                    updates["R_P"], updates["R_Z"] = best[1], best[2]
        if row["branch_det"] and det_fail:
            next_pc = targets["fail_pc"]
        if row["skip_no_hit"] and not found:
            next_pc = targets["end_pc"]
        words.update(updates)
        if row["invert"]:
            exponent, det_fail = new_exponent, new_fail
        if row["end_step"]:
            if found:
                for pair in kf_ops.COVARIANCE:
                    words["C_" + pair], words["N_" + pair] = words["N_" + pair], words["C_" + pair]
            records.append(dict(words))
            found = False
            if layer == 0:
                return rois, records
            layer -= 1
            next_pc = targets["loop_pc"]
        pc = next_pc


@pytest.mark.parametrize("columns", range(4, 9))
def test_rom_matches_model(columns):
    rows, targets = parse_rom(columns)
    assert targets["loop_pc"] == 2 and targets["fail_pc"] == targets["end_pc"] + 1
    generator = np.random.default_rng(columns)
    for det_floor in (detector.DET_FLOOR, 300000):
        block = configured_block(DET_FLOOR=det_floor)
        tracks, events = detector.bunch_events(generator, 9, 6, noise=30)
        model_rois, _ = block.run(events + [("idle",)])
        bank = next(bank for bank in block.banks if bank.state == kf_model.CLOSED)
        rom_rois = []
        counters = kf_model.Counters()
        for index, track in enumerate(tracks):
            rois, records = run_rom(block, rows, targets, kf_model.unpack_seed(track.seed), bank, counters)
            rom_rois += rois
            for layer_record, rom_words in zip(block.trace[4 * index:4 * index + 4], records):
                model_words = dict(layer_record["updated"])
                for name in ("DR", "R_CUR", "G_RAD", "G_QK", "G_QT", "INVY", "R_P", "R_Z"):
                    model_words.pop(name)
                    rom_words.pop(name)
                assert rom_words == model_words
        assert rom_rois == model_rois
        for name in ("det_fail", "search_cut", "saturations", "variance_floor"):
            assert counters[name] == block.counters[name]


def test_generated_files_are_current(tmp_path):
    for folder in ("rtl", "doc"):
        (tmp_path / folder).mkdir()
    subprocess.run([sys.executable, str(ROOT / "tools" / "gen_sequence.py"), "--root", str(tmp_path)],
                   check=True, capture_output=True)
    for name in ("rtl/kf_sequence_rom.sv", "rtl/kf_sequence_pkg.sv", "doc/operations.rst"):
        assert filecmp.cmp(tmp_path / name, ROOT / name, shallow=False), name


# DETERMINANT FLOOR
def test_det_floor_path():
    block = configured_block(DET_FLOOR=2 ** 31 - 1)
    generator = np.random.default_rng(3)
    tracks, events = detector.bunch_events(generator, 4, 3, noise=10)
    rois, counters = block.run(events + [("idle",)])
    assert len(rois) == 12
    assert counters["det_fail"] == 12 and counters["search_cut"] == 0
    limits = block.limits()
    for record, roi in zip(block.trace, rois):
        assert record["det_fail"] and not record["found"]
        words = record["predicted"]
        fields = kf_model.unpack_roi(roi)
        row_scale, column_scale = words["G_ROW"], words["G_COL"]
        centre = kf_model.unsigned16(words["X_P"])
        assert fields["row_first"] == ((centre - limits["H_MAX_P"]) % 65536 * row_scale) >> 22
        assert fields["column_last"] == ((kf_model.saturate16(words["X_Z"] + limits["H_MAX_Z"]) + 32768)
                                         * column_scale) >> 22
        for name in kf_ops.WORDS[:14]:
            assert record["updated"][name] == words[name]
    empty = configured_block()
    rois, counters = empty.run([("seed", track.seed) for track in tracks] + [("idle",)])
    assert len(rois) == 12 and counters["det_fail"] == 0
    for failed, unmatched in zip(block.trace, empty.trace):
        assert not unmatched["found"] and unmatched["candidates"] is None
        for name in kf_ops.WORDS[:14]:
            assert failed["updated"][name] == unmatched["updated"][name]


def test_det_floor_unloaded_constants():
    block = kf_model.Block(6)
    block.write_reg(kf_model.CONTROL, 1)
    rois, counters = block.run([("seed", kf_model.pack_seed(1, 0, 0, 0, 0)), ("idle",)])
    assert len(rois) == 4 and counters["det_fail"] == 4
    assert all(kf_model.unpack_roi(roi)["layer"] == layer for roi, layer in zip(rois, (3, 2, 1, 0)))


# BUNCH RULES
def hit(tag, layer=0, azimuth=0, z=0):
    return ("hit", kf_model.pack_hit(layer, tag, azimuth, z))


def seed(tag):
    return ("seed", kf_model.pack_seed(tag, 0, 0, 1000, 0))


def test_seed_waits_for_its_bunch_to_close():
    block = configured_block()
    rois, counters = block.run([seed(5), hit(5), hit(5, azimuth=900)])
    assert rois == [] and counters["hits_stored"] == 2
    rois, counters = block.run([hit(6)])
    assert len(rois) == 4 and counters["seeds_accepted"] == 1
    assert block.trace[-1]["candidates"] is not None


def test_idle_closes_bunch_and_empty_bunch():
    block = configured_block()
    rois, counters = block.run([hit(7), seed(7), ("idle",)])
    assert len(rois) == 4
    rois, counters = block.run([seed(8)])
    assert rois == []
    rois, counters = block.run([("idle",)])
    assert len(rois) == 4 and block.trace[-1]["candidates"] is None
    assert block.last_closed == 8


def test_late_hits_and_skipped_bunch():
    block = configured_block()
    block.run([hit(3), hit(5)])
    assert block.last_closed == 4
    rois, counters = block.run([hit(3), hit(4), seed(3), seed(4)])
    assert counters["hits_late"] == 2
    assert len(rois) == 8 and block.trace[-1]["candidates"] is None


def test_seed_drops():
    block = configured_block()
    block.run([hit(10), hit(11)])
    rois, counters = block.run([seed(10), seed(9)])
    assert counters["seeds_dropped"] == 1 and counters["seeds_accepted"] == 1 and len(rois) == 4
    # A dropped seed does not move the last tag, so seed 30 is in order and waits for its bunch
    block.run([seed(50), seed(30)])
    assert block.read_reg(kf_model.COUNTER_BASE + 4) == 2 and len(block.seed_queue) == 1


def test_seed_far_ahead_waits():
    block = configured_block()
    block.run([hit(10), hit(11)])
    rois, counters = block.run([seed(14), seed(12)])
    assert rois == [] and counters["seeds_dropped"] == 0 and len(block.seed_queue) == 2
    assert [bank.state for bank in block.banks] == [kf_model.FREE, kf_model.FILLING]
    rois, counters = block.run([("idle",)])
    assert len(rois) == 4 and block.trace[-1]["candidates"] is None and block.last_closed == 14
    assert counters["seeds_accepted"] == 1 and counters["seeds_dropped"] == 1


def test_seed_ahead_of_stalled_hits_frees_banks():
    block = configured_block()
    block.run([hit(tag, azimuth=100 * tag) for tag in range(20, 25)])
    assert block.last_closed == 21 and len(block.hit_queue) == 3
    assert block.read_reg(kf_model.STATUS) == 0x000A0000
    rois, counters = block.run([seed(24), ("idle",)])
    assert len(rois) == 4 and counters["seeds_dropped"] == 0 and counters["hits_stored"] == 5
    assert block.trace[-1]["candidates"] is not None


def test_seed_after_empty_bunches_waits_for_its_hit():
    block = configured_block()
    block.run([hit(62), ("idle",), seed(1)])
    assert block.last_closed == 62 and len(block.seed_queue) == 1
    rois, counters = block.run([hit(1, layer=3), ("idle",)])
    assert len(rois) == 4 and counters["seeds_dropped"] == 0 and counters["hits_stored"] == 2
    assert block.trace[-4]["candidates"] is not None


def test_hits_wait_for_bank_release():
    block = configured_block()
    rois, counters = block.run([hit(1), hit(2), hit(3, azimuth=5)])
    assert counters["hits_stored"] == 2 and len(block.hit_queue) == 1
    assert block.read_reg(kf_model.STATUS) >> 16 == 2 | (2 << 2)
    rois, counters = block.run([seed(1)])
    assert len(rois) == 4 and len(block.hit_queue) == 1
    rois, counters = block.run([seed(2)])
    assert len(rois) == 4 and len(block.hit_queue) == 1
    rois, counters = block.run([seed(3)])
    assert rois == [] and len(block.hit_queue) == 0 and counters["hits_stored"] == 3
    assert [bank.tag for bank in block.banks if bank.state == kf_model.FILLING] == [3]
    rois, counters = block.run([("idle",)])
    assert len(rois) == 4 and block.trace[-1]["candidates"] is not None


def test_bin_full_and_flush():
    block = configured_block()
    rois, counters = block.run([hit(2, layer=1, azimuth=4096 + slot) for slot in range(10)])
    assert counters["hits_stored"] == 8 and counters["hits_bin_full"] == 2
    block.write_reg(kf_model.CONTROL, 0x3)
    assert block.banks[0].state == kf_model.FREE and block.last_closed is None
    block.run([seed(40)])
    block.write_reg(kf_model.CONTROL, 0x3)
    assert block.read_reg(kf_model.STATUS) & 0x3 == 0x3
    block.run([("idle",)])
    assert block.read_reg(kf_model.STATUS) & 0x3 == 0
    block.write_reg(kf_model.CONTROL, 0x5)
    assert all(block.read_reg(kf_model.COUNTER_BASE + 4 * index) == 0 for index in range(10))


def test_disabled_block_takes_nothing():
    block = configured_block()
    block.write_reg(kf_model.CONTROL, 0)
    rois, counters = block.run([hit(1), seed(1), ("idle",)])
    assert rois == [] and counters["hits_stored"] == 0
    block.write_reg(kf_model.CONTROL, 1)
    rois, counters = block.run([("idle",)])
    assert len(rois) == 4 and counters["hits_stored"] == 1


def test_registers():
    block = kf_model.Block(5)
    assert block.read_reg(kf_model.ID) == 0x4B460105
    assert block.read_reg(kf_model.IDLE_TIMEOUT) == 256
    assert block.read_reg(kf_model.N_SIGMA) == 0x3030
    assert block.read_reg(kf_model.H_LIMIT_P) == 0x07FF0001
    block.write_reg(kf_model.N_SIGMA, 0xFFFF1234)
    assert block.read_reg(kf_model.N_SIGMA) == 0x1234
    block.write_reg(kf_model.H_LIMIT_Z, 0xFFFFFFFF)
    assert block.read_reg(kf_model.H_LIMIT_Z) == 0x07FF07FF
    block.write_reg(kf_model.CONTROL, 0x7)
    assert block.read_reg(kf_model.CONTROL) == 1
    block.write_reg(kf_model.STATUS, 5)
    block.write_reg(0x0300, 5)
    assert block.read_reg(0x0300) == 0 and block.read_reg(kf_model.STATUS) == 0
    block.write_reg(kf_model.GEOMETRY_BASE + 4 * 255, 0xDEADBEEF)
    assert block.read_reg(kf_model.GEOMETRY_BASE + 4 * 255) == 0xDEADBEEF


# FIXED POINT AGAINST FLOATING POINT
def test_fixed_point_against_float():
    block = configured_block()
    generator = np.random.default_rng(11)
    events = []
    for tag in range(40):
        events += detector.bunch_events(generator, tag, 16, noise=60)[1]
    rois, counters = block.run(events + [("idle",)])
    reference = float_reference.FloatFilter(block)
    errors, ratios, excess = [], [], []
    layers_equal = tracks_equal = 0
    for start in range(0, len(block.trace), 4):
        records = block.trace[start:start + 4]
        floats = reference.track(records[0]["seed"], {record["layer"]: record["candidates"] for record in records})
        same = True
        for fixed, result in zip(records, floats):
            match = fixed["found"] == result["found"] and (not fixed["found"] or fixed["hit"] == result["hit"])
            layers_equal += match
            same = same and match
            if not same:
                continue
            words = fixed["updated"]
            difference = np.array([words["X_P"], words["X_Z"], words["X_K"], words["X_T"]]) - result["state"]
            difference[0] = float_reference.wrap_phi(difference[0])
            sigma = np.sqrt(np.diag(result["covariance"]))
            errors.append((fixed["layer"], *difference, *(difference / sigma)))
            covariance = float_reference.covariance_matrix(words)
            ratios.append((fixed["layer"], *(np.diag(covariance) / np.diag(result["covariance"]))))
            stored = np.diag(result["covariance"]) * float_reference.scale() ** 2
            fixed_stored = np.array([words["C_PP"], words["C_ZZ"], words["C_KK"], words["C_TT"]])
            excess.append(np.abs(fixed_stored - stored) - 0.1 * stored)
        tracks_equal += same
    tracks = len(block.trace) // 4
    errors = np.array(errors)
    ratios = np.array(ratios)
    print(f"\n{tracks} tracks, {counters['hits_stored']} hits stored, saturations {counters['saturations']}, "
          f"floor events {counters['variance_floor']}")
    print(f"selected hit equal to float: {layers_equal / (4 * tracks):.4f} of layers, "
          f"{tracks_equal / tracks:.4f} of tracks")
    print("layer  rms error phi z kappa t (LSB)      rms error / float sigma     rms variance ratio - 1")
    for layer in (3, 2, 1, 0):
        rows = errors[errors[:, 0] == layer]
        rms = np.sqrt((rows[:, 1:] ** 2).mean(0))
        deviation = np.sqrt(((ratios[ratios[:, 0] == layer][:, 1:] - 1) ** 2).mean(0))
        print(f"{layer}      {np.array2string(rms[:4], precision=3)}  {np.array2string(rms[4:], precision=3)}"
              f"  {np.array2string(deviation, precision=3)}")
    assert tracks_equal / tracks > 0.99
    assert counters["saturations"] == 0 and counters["variance_floor"] == 0
    assert np.sqrt((errors[:, 1:3] ** 2).mean()) < 0.35
    assert np.sqrt((errors[:, 5:9] ** 2).mean(0)).max() < 0.25
    print(f"largest variance deviation beyond 10%: {np.max(excess):.2f} stored LSB")
    assert np.max(excess) < 2
    assert np.sqrt(((ratios[:, 1:] - 1) ** 2).mean(0)).max() < 0.05
