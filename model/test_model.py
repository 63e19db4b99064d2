#!/usr/bin/env python3
import subprocess
import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kimbolton_model as chip  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# CHECK VECTORS
def run_vector(kind, inputs):
    if kind == "error":
        return [chip.column_error(inputs[1:], inputs[0])]
    if kind == "lane":
        error, sign, next_sign, integrator, kp, ki = inputs
        result = chip.lane_update(error, sign, next_sign, integrator, kp, ki)
        return [result.signed_error, result.integrator, result.feedback, result.term, int(result.saturated)]
    if kind == "walsh":
        row, pixel = inputs
        return [chip.walsh_bit(row, pixel), chip.code_bit(chip.walsh_row(row), pixel)]
    if kind == "sum":
        count, feedback, negative = inputs
        return [chip.check_sum(sum(-feedback if negative else feedback for _ in range(count)))]
    if kind == "dac":
        return [chip.dac_word(*inputs)]
    if kind == "science":
        return [chip.science_word(*inputs)]
    raise ValueError(f"unknown check {kind}")


def check_vectors(path):
    count = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        left, equals, right = text.partition("=")
        fields = left.split()
        if not equals or not fields:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        inputs = [int(value, 0) for value in fields[1:]]
        expected = [int(value, 0) for value in right.split()]
        got = run_vector(fields[0], inputs)
        if fields[0] == "walsh":
            expected = expected * 2
        assert got == expected, f"{path}:{number}: {text} gives {got}"
        count += 1
    assert count, f"{path}: no checks"
    return count


# ONE PIXEL THROUGH THE CHIP
def words_for(column_values, count=16):
    # words outside the default window (2 to 9) are far off, to catch a wrong window
    entries = []
    for index in range(count):
        if 2 <= index <= 9:
            entries.append(list(column_values))
        else:
            entries.append([30000, -30000, 30000, -30000])
    return entries


def check_dwells():
    model = chip.KimboltonModel()
    assert model.read_register(chip.ID) == 0x4B434D07
    assert model.read_register(chip.AVERAGE) == 0x32
    assert model.read_register(chip.DAC_SHIFT) == 6
    assert model.read_register(chip.ALARM_MASK) == 0x1F

    # gain word keeps GAIN_WIDTH bits of each gain
    model.write_register(chip.MEM_ADDR, (3 << 4) | (0 << 2) | chip.MEM_GAIN)
    model.write_register(chip.MEM_WDATA, 0xFFFFFFFF)
    model.write_register(chip.MEM_COMMAND, 2)
    model.write_register(chip.MEM_COMMAND, 1)
    assert model.read_register(chip.MEM_RDATA) == (chip.GAIN_MASK << 16) | chip.GAIN_MASK

    # Walsh row 3, pixels 0 to 31, is 0110 repeated
    model.write_register(chip.MEM_ADDR, (3 << 4) | (0 << 2) | chip.MEM_CODE)
    model.write_register(chip.MEM_COMMAND, 1)
    assert model.read_register(chip.MEM_RDATA) == 0x66666666

    model.write_register(chip.MEM_ADDR, (3 << 4) | (0 << 2) | chip.MEM_GAIN)
    model.write_register(chip.MEM_WDATA, (1000 << 16) | 500)
    model.write_register(chip.MEM_COMMAND, 2)
    model.write_register(chip.LOCK_POINT0, 100)

    # disabled: e = 0 and nothing moves
    result = model.run_dwell(words_for([1100, 0, 0, 0]))
    assert result.row == 0 and result.frame_start and result.next_row == 1
    assert result.errors == [0, 0, 0, 0]
    assert result.dac_words == [0x8000] * 4

    # Enabled from row 1. Pixel 3 has signs 1, 1, 0 in rows 1, 2, 3.
    model.write_register(chip.CONTROL, 1)
    result = model.run_dwell(words_for([1100, 0, 0, 0]))
    assert result.row == 1 and result.errors == [1000, 0, 0, 0]
    assert result.sums == [23, 0, 0, 0]
    assert result.dac_words == [0x8000, 0x8000, 0x8000, 0x8000]
    assert result.science[0][3] == 0xFC18FFE9

    result = model.run_dwell(words_for([1100, 0, 0, 0]))
    assert result.row == 2 and result.sums == [-39, 0, 0, 0]
    assert result.dac_words[0] == 0x7FFF

    # integrator -2,000,000 in the bank the next sweep reads
    model.write_register(chip.MEM_ADDR, (3 << 4) | (0 << 2) | chip.MEM_INTEGRATOR)
    model.write_register(chip.MEM_COMMAND, 1)
    assert model.read_register(chip.MEM_RDATA) == 0xFFE17B80

    # late dwell: nine words are too few, the integrator holds
    result = model.run_dwell(words_for([1100, 0, 0, 0], count=9))
    assert result.row == 3 and result.late and result.errors == [0, 0, 0, 0]
    assert result.sums == [-31, 0, 0, 0]
    assert model.read_register(chip.ALARM) == 1 and model.alarm_pin
    assert model.read_register(chip.LATE_COUNT) == 1

    # a word leaving at t = 165 makes e late too
    times = chip.adc_times(16)
    times[9] = 165
    result = model.run_dwell(words_for([1100, 0, 0, 0]), times)
    assert result.late

    # frame sync: this dwell keeps row 5 and encodes under row 0
    model.write_register(chip.ALARM, 1)
    assert not model.alarm_pin
    model.pulse_frame_sync()
    result = model.run_dwell([])
    assert result.row == 5 and result.next_row == 0 and result.sync_taken
    assert result.sums == [-31, 0, 0, 0]
    result = model.run_dwell([])
    assert result.row == 0 and result.frame_start and result.stream is None

    # capture of rows 60 to 63, stream in the next frame only
    for row in range(1, 64):
        result = model.run_dwell([])
        if row >= 60:
            assert result.captured_column == row - 60
    result = model.run_dwell([])
    assert result.row == 0 and result.stream is not None
    assert result.stream[3] == 0x0000FFE1
    assert result.stream[64 + 3] == 0
    result = model.run_dwell([])
    assert result.stream is None

    # clear: the next sweep writes zeros and sends zero feedback
    model.write_register(chip.COMMAND, 1)
    assert model.read_register(chip.STATUS) & 8
    result = model.run_dwell(words_for([1100, 0, 0, 0]))
    assert result.errors[0] == 1000 and result.sums == [0, 0, 0, 0]
    assert result.science[0][3] == 0xFC180000
    result = model.run_dwell(words_for([1100, 0, 0, 0]))
    assert result.row == 3 and result.sums == [22, 0, 0, 0]
    return 1


def check_nibbles():
    assert chip.stream_nibbles([0x12345678]) == [1, 2, 3, 4, 5, 6, 7, 8]
    assert chip.dac_bytes([0x8000, 0x7FFF, 0, 0xFFFF]) == [(0, 0x80), (0, 0x00), (1, 0x7F), (1, 0xFF),
                                                           (2, 0x00), (2, 0x00), (3, 0xFF), (3, 0xFF)]
    return 1


# CASE FILES UP TO DATE
def check_cases():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", folder],
                       check=True, capture_output=True)
        made = sorted(path.name for path in Path(folder).iterdir())
        assert made, "make_cases.py wrote nothing"
        for name in made:
            committed = CASES / name
            assert committed.exists(), f"{committed} is missing"
            assert committed.read_text() == (Path(folder) / name).read_text(), f"{committed} is out of date"
    return len(made)


def main():
    vectors = sys.argv[1] if len(sys.argv) > 1 else CASES / "model_checks.txt"
    counts = {
        "vectors": check_vectors(vectors),
        "dwells": check_dwells(),
        "stream and bus": check_nibbles(),
        "case files": check_cases(),
    }
    print("PASS", ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
