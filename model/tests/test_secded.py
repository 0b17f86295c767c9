import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from dbf_model import params
from dbf_model.secded import (CHECK_ERROR, CORRECT, DATA_ERROR, SRAM_CODE, UNCORRECTABLE, Code, columns,
                              line_code, parity)
from dbf_model.sram_image import Sram

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
from gen_secded import generated_codes  # noqa: E402

CODES = generated_codes()


def test_column_rule():
    assert columns(64, 8)[:4] == (0x07, 0x0B, 0x0D, 0x0E)
    assert columns(64, 8)[56] == 0x1F
    assert SRAM_CODE.check(1) == 0x07
    assert SRAM_CODE.check((1 << 64) - 1) == 0xD8
    for code in CODES:
        assert len(set(code.columns)) == code.data_bits
        assert all(bin(c).count("1") % 2 == 1 and bin(c).count("1") >= 3 for c in code.columns)


def test_line_code_matches_the_model_width():
    names = [code.name for code in CODES]
    assert line_code(params.BEAM_WIDTH).name in names, \
        f"dbf_pkg BEAM_WIDTH gives {names[-1]}, params.BEAM_WIDTH = {params.BEAM_WIDTH}"


def test_too_few_check_bits():
    with pytest.raises(ValueError):
        Code(64, 7)


@pytest.mark.parametrize("code", CODES, ids=lambda c: c.name)
def test_every_single_and_sampled_double(code):
    generator = random.Random(code.width)
    for _ in range(20):
        data = generator.getrandbits(code.data_bits)
        word = code.encode(data)
        assert code.decode(word).status == CORRECT
        for bit in range(code.width):
            result = code.decode(word ^ (1 << bit))
            assert result.data == data
            assert result.status == (DATA_ERROR if bit < code.data_bits else CHECK_ERROR)
        for _ in range(50):
            first, second = generator.sample(range(code.width), 2)
            result = code.decode(word ^ (1 << first) ^ (1 << second))
            assert result.status == UNCORRECTABLE


def test_scrub_repairs_single_errors_only():
    sram = Sram()
    data = 0x04FA1398372EEE76
    for bit in (0, 63, 64, 71):
        sram.write(0x100CA, data)
        sram.upset(0x100CA, 1 << bit)
        assert sram.scrub(0x100CA).corrected
        assert sram.words[0x100CA] == SRAM_CODE.encode(data)
        assert sram.scrub(0x100CA).status == CORRECT
    sram.upset(0x100CA, 0b11 << 20)
    assert sram.scrub(0x100CA).uncorrectable
    assert sram.words[0x100CA] == SRAM_CODE.encode(data) ^ 0b11 << 20


def test_parity():
    assert parity(0, 12) == 0
    assert parity(-1, 12) == 0
    assert parity(-1, 17) == 1
    assert parity(0x801, 12) == 0
    assert parity(0x800, 12) == 1


def test_generated_package_is_current():
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "gen_secded.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def run_rtl_vectors(tmp_path, code, vectors):
    """Feed words through the generated functions in Icarus and return its lines."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog is needed for the RTL cross-check")
    name, k, n = code.name, code.data_bits, code.width
    (tmp_path / "vectors.hex").write_text("".join(f"{word:0{(n + 3) // 4}x}\n" for word in vectors))
    bench = tmp_path / "bench.sv"
    bench.write_text(f"""
module bench;
  import secded_pkg::*;
  logic [{n-1}:0] words [{len(vectors)}];
  {name}_result_t result;
  initial begin
    $readmemh("{tmp_path / 'vectors.hex'}", words);
    for (int i = 0; i < {len(vectors)}; i++) begin
      result = {name}_correct(words[i]);
      $display("%h %h %h %0d %0d", {name}_encode(words[i][{k-1}:0]), result.data,
               result.syndrome, result.corrected, result.uncorrectable);
    end
    $finish;
  end
endmodule
""")
    binary = tmp_path / "bench.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), str(ROOT / "rtl/pkg/secded_pkg.sv"),
                    str(bench)], check=True, capture_output=True, text=True)
    output = subprocess.run(["vvp", "-n", str(binary)], check=True, capture_output=True, text=True)
    return [line for line in output.stdout.splitlines() if line and "$finish" not in line]


def expected_line(code, word):
    data, _ = code.split(word)
    result = code.decode(word)
    corrected = int(result.corrected)
    uncorrectable = int(result.uncorrectable)
    digits = lambda bits: (bits + 3) // 4
    return (f"{code.encode(data):0{digits(code.width)}x} {result.data:0{digits(code.data_bits)}x} "
            f"{result.syndrome:0{digits(code.check_bits)}x} {corrected} {uncorrectable}")


def sample_words(code, count=40):
    generator = random.Random(7 * code.width)
    words = []
    for index in range(count):
        word = code.encode(generator.getrandbits(code.data_bits))
        for bit in generator.sample(range(code.width), index % 4):
            word ^= 1 << bit
        words.append(word)
    return words


@pytest.mark.parametrize("code", CODES, ids=lambda c: c.name)
def test_rtl_matches_model(tmp_path, code):
    words = sample_words(code)
    lines = run_rtl_vectors(tmp_path, code, words)
    assert lines == [expected_line(code, word) for word in words]


def test_rtl_cross_check_catches_a_wrong_model(tmp_path):
    # A code with one column moved must disagree with the generated RTL.
    code = Code(64, 8)
    wrong = Code(64, 8)
    wrong.columns = (code.columns[1], code.columns[0]) + code.columns[2:]
    wrong.masks = tuple(sum(1 << j for j, column in enumerate(wrong.columns) if column >> i & 1)
                        for i in range(wrong.check_bits))
    wrong.position = {column: j for j, column in enumerate(wrong.columns)}
    words = sample_words(code, 8)
    lines = run_rtl_vectors(tmp_path, code, words)
    assert lines != [expected_line(wrong, word) for word in words]
