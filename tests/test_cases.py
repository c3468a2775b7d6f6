import pathlib
import re
import sys
from collections import Counter

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))

import make_cases  # noqa: E402
from model import kf_model  # noqa: E402

CASE_FILES = sorted(make_cases.CASES.glob("*.hex"))
COMMAND = re.compile(r"[0-9a-f]{32}")
OPCODES = {code: name for name, code in make_cases.OP.items()}


def commands(path):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER, f"{path.name}: first line is not the generator's note"
    for number, text in enumerate(lines[1:], start=2):
        assert COMMAND.fullmatch(text), f"{path.name}:{number}: {text!r}"
        value = int(text, 16)
        yield OPCODES[value >> 120], (value >> 96) & 0xFFFF, (value >> 64) & 0xFFFFFFFF, value & ((1 << 64) - 1)


def test_every_run_has_its_file():
    names = {builder.__name__ for builder in make_cases.BUILDERS}
    assert {path.stem for path in CASE_FILES} == names


def test_files_are_current(tmp_path):
    make_cases.main(tmp_path)
    for path in CASE_FILES:
        assert (tmp_path / path.name).read_text() == path.read_text(), f"{path.name} differs from its generator"


@pytest.mark.parametrize("path", CASE_FILES, ids=lambda path: path.stem)
def test_commands_decode(path):
    listed = list(commands(path))
    assert listed[-1][0] == "END"
    assert "END" not in [op for op, *_ in listed[:-1]]
    assert len(listed) <= make_cases.PROGRAM_WORDS


@pytest.mark.parametrize("path", CASE_FILES, ids=lambda path: path.stem)
def test_four_rois_a_seed(path):
    layers = Counter()
    for op, _, _, word in commands(path):
        if op == "ROI":
            roi = kf_model.unpack_roi(word)
            layers[roi["tag"], roi["layer"]] += 1
    for tag in {tag for tag, _ in layers}:
        counts = [layers[tag, layer] for layer in range(4)]
        assert len(set(counts)) == 1, f"{path.stem}: bunch {tag} has ROIs {counts} by layer"


@pytest.mark.parametrize("path", CASE_FILES, ids=lambda path: path.stem)
def test_scratch_words_unused(path):
    listed = list(commands(path))
    scratch = [(arg, data) for op, arg, data, _ in listed if op == "SCRATCH"]
    if not scratch:
        return
    first, count = scratch[0]
    etas = {(word >> 1) & 31 for word in range(first, first + count)}
    seeds = {kf_model.unpack_seed(word)["eta"] for op, _, _, word in listed if op == "SEED"}
    assert not etas & seeds, f"{path.stem}: seeds use the scratch eta bins {sorted(etas & seeds)}"


@pytest.mark.parametrize("path", CASE_FILES, ids=lambda path: path.stem)
def test_geometry_loaded_for_every_seed(path):
    listed = list(commands(path))
    written = {(arg - kf_model.GEOMETRY_BASE) >> 2 for op, arg, _, _ in listed
               if op == "WRITE" and kf_model.GEOMETRY_BASE <= arg < kf_model.GEOMETRY_BASE + 4 * kf_model.GEOMETRY_WORDS}
    for op, _, _, word in listed:
        if op == "SEED":
            eta = kf_model.unpack_seed(word)["eta"]
            needed = {kf_model.geometry_address(layer, eta, half) for layer in range(4) for half in range(2)}
            assert needed <= written, f"{path.stem}: eta bin {eta} is used before its geometry words are written"
