import re
from pathlib import Path

import pytest

from dbf_model import params

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "pkg" / "dbf_pkg.sv"
SCALAR = re.compile(r"localparam\s+(?:int|bit)\s+(\w+)\s*=\s*([^;]+);")
TABLE = re.compile(r"function automatic int (\w+)\(input int stage\);\s*case \(stage\)(.*?)endcase\s*endfunction",
                   re.S)
CHOICE = re.compile(r"([\w\s,]+):\s*return\s+(\d+);")


def arithmetic_block(text):
    start = text.index("// compression lane arithmetic")
    end = text.index("\n", text.index("localparam int OUTPUT_BITS"))
    return text[start:end]


def evaluate(expression, known):
    expression = expression.strip().replace("1'b1", "1").replace("1'b0", "0")
    if not re.fullmatch(r"[\w\s+*-]+", expression):
        raise ValueError(f"cannot evaluate {expression!r}")
    return eval(expression, {"__builtins__": {}}, dict(known))


def stage_table(body):
    """Values of stages 1 to 13 from the case items of a per-stage function."""
    values, default = {}, None
    rest = CHOICE.sub("", body)
    if rest.strip():
        raise ValueError(f"unparsed case items: {rest.strip()!r}")
    for labels, value in CHOICE.findall(body):
        if labels.strip() == "default":
            default = int(value)
        else:
            for label in labels.split(","):
                values[int(label)] = int(value)
    if default is None and len(values) < 13:
        raise ValueError("a stage table without a value for every stage")
    return tuple(values.get(stage, default) for stage in range(1, 14))


def parse_block(block):
    """Every constant and stage table of the block. Any other line that is not a comment fails."""
    constants = {}
    for match in TABLE.finditer(block):
        constants[match.group(1).upper()] = stage_table(match.group(2))
    for line in TABLE.sub("", block).splitlines():
        code = line.split("//")[0].strip()
        if not code:
            continue
        scalar = SCALAR.fullmatch(code)
        if scalar:
            constants[scalar.group(1)] = evaluate(scalar.group(2), constants)
        else:
            raise ValueError(f"unparsed line: {line!r}")
    return constants


def model_constants():
    return {name: getattr(params, name) for name in dir(params) if name.isupper()}


def compare(constants):
    model = model_constants()
    mismatched = []
    for name, value in constants.items():
        expected = model.get(name)
        if expected != value:
            mismatched.append((name, value, expected))
    return mismatched


def test_package_matches_model():
    constants = parse_block(arithmetic_block(PACKAGE.read_text()))
    assert len(constants) >= 20
    assert {"FFT_SHIFT_8192", "IFFT_WIDTH", "IFFT_SHIFT"} <= constants.keys()
    assert compare(constants) == []


def test_a_changed_stage_table_is_caught():
    block = arithmetic_block(PACKAGE.read_text())
    changed = block.replace("7, 8:    return 24;", "7, 8:    return 23;")
    assert changed != block
    assert compare(parse_block(changed)) != []


def test_a_changed_constant_is_caught():
    block = arithmetic_block(PACKAGE.read_text()).replace("BEAM_FRAC           = 8", "BEAM_FRAC           = 7")
    assert compare(parse_block(block)) != []


def test_an_unparsed_line_fails():
    block = arithmetic_block(PACKAGE.read_text()) + "\n  localparam logic [3:0] ODD = 4'h3;"
    with pytest.raises(ValueError):
        parse_block(block)
