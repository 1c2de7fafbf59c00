"""The timing reader against a field-by-field reference on good and malformed files."""

import dataclasses
import math
import pickle
import random

import pytest

from strathspey.design import PinTiming, SceneTiming
from strathspey.errors import InputError

GOOD = """\
pin\tu1/A\t1067.380127\t636.60907\t2985.15625\t165.629212\t1917.776123\t470.979858\t17.914925\t320.0\t0.9423\tinf\t0\tinf
pin\tu1/Y\t1105.587036\t633.756042\t3023.363159\t162.77676400000001\t1917.776123\t445.766693\t13.440136\t4000.0\t0.9281\t92.16\t1\tinf
pin\tin\tnan\tnan\tnan\tnan\tnan\tnan\t0.0\tinf\t0.0\tinf\t1\tinf
pin\tu\\[3\\]/Q\t-12.5\t-1e-3\t1E2\t-0.0\t-inf\tNaN\t5\t250\t.5\t1.\t2\t24
arc\tu1/A\tu1/Y\t41.36637594964743\t22.360150449957093
arc\tu1/Y\tu2/A\t0.07173470191880298\t0.0484368541979409
arc\tin\tu1/A\t0.0\t-0.0
endpoint\tu2/D\t1799.6930\t89.2850\tclk_core
endpoint\tout\t-4.0000\tnan\t-
scene\t-4.0\t-4.0\t89.285\t0.0\t2
"""

# Lines that the reader must treat exactly as the reference does, one at a time, spliced into GOOD
ODD_LINES = [
    "",
    "\t",
    "\t\t\t\t",
    "pin",
    "pin\t",
    "pin\tu9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11",
    "pin\tu9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t12\t13",
    "pin\tu9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t12\t",
    "pin\tu9/A\tx\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t12",
    "pin\tu9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t",
    "pin\tu9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t1,5",
    "pin\tu9/A\t 1\t2 \t1_000\t+4\tinfinity\t-Infinity\t+nan\t8e+2\t9E-2\t0x10\t11\t12",
    "pin\tu1/A\t9\t9\t9\t9\t9\t9\t9\t9\t9\t9\t9\t9",
    "pin\t\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t12",
    "Pin\tu9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t12",
    "pin \tu9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t12",
    " pin\tu9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t12",
    "arc\tu1/A\tu1/Y\t10.0",
    "arc\tu1/A\tu1/Y\t10.0\t7.0\t1.0",
    "arc\tu1/A\tu1/Y\tten\t7.0",
    "arc\tu1/A\tu1/Y\t10.0\t",
    "arc\tu1/A\tu1/Y\t10.0\t7.0\t",
    "arc\t\t\t1\t2",
    "arc\tu1/A\tu1/Y\t1e999\t-1e999",
    "endpoint\tu2/D\t1.0\tclk",
    "endpoint\tu2/D\t1.0\t2.0\tclk\textra",
    "endpoint\tu2/D\tslack\t2.0\tclk",
    "endpoint\tu2/D\t1.0\t-\tclk",
    "endpoint\tu2/D\t-7.5\t2.0\tclk_other",
    "endpoint\tu3/D\t1.0\t2.0\t",
    "scene\t-4.0\t-4.0\t6.0\t0.0",
    "scene\t-4.0\t-4.0\t6.0\t0.0\t2\t1",
    "scene\t-5.0\t-9.0\t6.0\t0.0\t2",
    "scene\t-5.0\t-9.0\t6.0\t0.0\t2.9",
    "scene\t-5.0\t-9.0\t6.0\t0.0\tinf",
    "scene\t-5.0\t-9.0\t6.0\t0.0\tnan",
    "scene\twns\t-9.0\t6.0\t0.0\t2",
    "wire\tn_in",
    "# comment",
    "pin\tu9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t12\r",
    "pin\tu9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t1\x0c2",
    "arc\tu1/A\tu1/Y\t10.0\t7.0\u2028arc\tu1/Y\tu2/A\t1\t2",
    "pin\tu\u00e9/A\t1\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t12",
    "pin\tu9/A\t\u0661\t2\t3\t4\t5\t6\t7\t8\t9\t10\t11\t12",
]


# The reader as it stood before the short way for well-formed records, field by field on every line
def _reference_fields(path, number, line, count, record):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != count:
        raise InputError(f"{path}:{number}: {record} record needs {count - 1} fields, found {len(fields) - 1}")
    return fields


def _reference_number(path, number, text):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{number}: not a number: {text!r}") from None


def reference_read(path, name, mode, corner):
    timing = SceneTiming(name, mode, corner)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    scene_seen = False
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        kind = line.split("\t", 1)[0]
        if kind == "pin":
            fields = _reference_fields(path, number, line, 14, kind)
            values = [_reference_number(path, number, text) for text in fields[2:]]
            timing.pins[fields[1]] = PinTiming(*values)
        elif kind == "arc":
            _, source, target, delay_max, delay_min = _reference_fields(path, number, line, 5, kind)
            timing.arcs.append((source, target, _reference_number(path, number, delay_max),
                                _reference_number(path, number, delay_min)))
        elif kind == "endpoint":
            _, pin, setup, hold, clock = _reference_fields(path, number, line, 5, kind)
            timing.endpoints[pin] = (_reference_number(path, number, setup), _reference_number(path, number, hold),
                                     clock)
        elif kind == "scene":
            fields = _reference_fields(path, number, line, 6, kind)
            timing.wns, timing.tns, timing.hold_wns, timing.hold_tns = (
                _reference_number(path, number, text) for text in fields[1:5])
            timing.endpoint_count = int(_reference_number(path, number, fields[5]))
            scene_seen = True
        else:
            raise InputError(f"{path}:{number}: unknown record {kind!r}")
    if not scene_seen:
        raise InputError(f"{path}: no scene record, so the file is incomplete")
    if timing.endpoint_count != len(timing.endpoints):
        raise InputError(f"{path}: the scene record counts {timing.endpoint_count} endpoints, "
                         f"the file lists {len(timing.endpoints)}")
    return timing


# Everything a reader gives back, with the order of every dict and list and the exact bits and type of every
# value (pickle writes a float as its eight bytes, so two NaNs compare too)
def snapshot(timing):
    pins = [(name, type(pin).__name__, dataclasses.astuple(pin)) for name, pin in timing.pins.items()]
    state = {key: value for key, value in vars(timing).items() if key not in ("pins", "arcs", "endpoints")}
    return pickle.dumps((sorted(vars(timing)), pins, timing.arcs, list(timing.endpoints.items()),
                         sorted(state.items())), protocol=5)


def outcome(reader, path):
    try:
        return "returned", snapshot(reader(path, "func_SS", "func", "SS"))
    except Exception as error:
        return "raised", type(error).__name__, str(error)


def assert_alike(path):
    new = outcome(SceneTiming.from_file, path)
    old = outcome(reference_read, path)
    assert new == old
    return new


def write(tmp_path, text, name="timing.tsv"):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_good_file(tmp_path):
    path = write(tmp_path, GOOD)
    assert assert_alike(path)[0] == "returned"
    timing = SceneTiming.from_file(path, "func_SS", "func", "SS")
    assert list(timing.pins) == ["u1/A", "u1/Y", "in", "u\\[3\\]/Q"]
    assert timing.pins["u1/Y"].req_min == 162.77676400000001
    assert math.copysign(1.0, timing.pins["u\\[3\\]/Q"].req_min) == -1.0
    assert math.isinf(timing.pins["u\\[3\\]/Q"].slack_max) and math.isnan(timing.pins["u\\[3\\]/Q"].slack_min)
    assert timing.arcs[0] == ("u1/A", "u1/Y", 41.36637594964743, 22.360150449957093)
    assert timing.endpoints["out"][2] == "-" and timing.endpoint_count == 2


@pytest.mark.parametrize("position", ["first", "middle", "last"])
@pytest.mark.parametrize("line", ODD_LINES)
def test_odd_line(tmp_path, line, position):
    lines = GOOD.splitlines()
    at = {"first": 0, "middle": 5, "last": len(lines) - 1}[position]
    lines.insert(at, line)
    assert_alike(write(tmp_path, "\n".join(lines) + "\n"))


def test_line_ends_and_blank_lines(tmp_path):
    for text in (GOOD.replace("\n", "\r\n"), GOOD.replace("\n", "\n\n"), GOOD.rstrip("\n"), "\n" + GOOD,
                 GOOD.replace("\n", "\r")):
        assert assert_alike(write(tmp_path, text))[0] == "returned"


def test_refusals_name_file_and_line(tmp_path):
    cases = [
        (GOOD.replace("\t0.9281\t", "\t0.92.81\t"), "timing.tsv:2: not a number: '0.92.81'"),
        (GOOD.replace("\t22.360150449957093", ""), "timing.tsv:5: arc record needs 4 fields, found 3"),
        (GOOD.replace("\tclk_core\n", "\n"), "timing.tsv:8: endpoint record needs 4 fields, found 3"),
        (GOOD.replace("\t320.0\t0.9423\tinf\t0\tinf\n", "\t320.0\t0.9423\tinf\t0\n"),
         "timing.tsv:1: pin record needs 13 fields, found 12"),
        (GOOD.replace("endpoint\tout", "end\tout"), "timing.tsv:9: unknown record 'end'"),
    ]
    for text, message in cases:
        path = write(tmp_path, text)
        with pytest.raises(InputError) as error:
            SceneTiming.from_file(path, "func_SS", "func", "SS")
        assert str(error.value) == f"{tmp_path}/{message}"
        assert_alike(path)


def test_missing_and_undecodable_files(tmp_path):
    assert_alike(tmp_path / "absent.tsv")
    path = tmp_path / "latin.tsv"
    path.write_bytes(GOOD.replace("u1/A", "u\xe9/A").encode("latin-1"))
    assert assert_alike(path)[0] == "raised"


# Single-character edits of a good file in every record, with a fixed seed
def test_random_edits(tmp_path):
    generator = random.Random(20240611)
    alphabet = "\t\n\r x.-+e0159nafi_"
    outcomes = set()
    for _ in range(1500):
        text = list(GOOD)
        at = generator.randrange(len(text))
        action = generator.choice(("delete", "insert", "replace"))
        if action == "delete":
            del text[at]
        elif action == "insert":
            text.insert(at, generator.choice(alphabet))
        else:
            text[at] = generator.choice(alphabet)
        outcomes.add(assert_alike(write(tmp_path, "".join(text)))[0])
    assert outcomes == {"returned", "raised"}


def test_collector_state_is_restored(tmp_path):
    import gc

    path = write(tmp_path, GOOD)
    assert gc.isenabled()
    SceneTiming.from_file(path, "func_SS", "func", "SS")
    assert gc.isenabled()
    with pytest.raises(InputError):
        SceneTiming.from_file(write(tmp_path, GOOD.replace("\t2\n", "\t3\n"), "short.tsv"), "func_SS", "func", "SS")
    assert gc.isenabled()
    gc.disable()
    try:
        SceneTiming.from_file(path, "func_SS", "func", "SS")
        assert not gc.isenabled()
    finally:
        gc.enable()
