import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOOL = ROOT / "tools" / "check_pins.py"
LPF = ROOT / "constraints" / "board.lpf"
TOP = ROOT / "rtl" / "top" / "top.sv"


def run_check(tmp_path, lpf_text=None, iodb=None):
    args = [sys.executable, str(TOOL), "--top", str(TOP)]
    if lpf_text is None:
        args += ["--lpf", str(LPF)]
    else:
        path = tmp_path / "board.lpf"
        path.write_text(lpf_text)
        args += ["--lpf", str(path)]
    if iodb is not None:
        args += ["--iodb", str(iodb)]
    return subprocess.run(args, capture_output=True, text=True, cwd=ROOT)


def relocate(text, port, site):
    pattern = r'(LOCATE COMP "' + re.escape(port) + r'" SITE ")[A-Z0-9]+(";)'
    new, count = re.subn(pattern, r"\g<1>" + site + r"\g<2>", text)
    assert count == 1, port
    return new


def drop_line(text, fragment):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if fragment not in line]
    assert len(kept) == len(lines) - 1, fragment
    return "".join(kept)


def test_board_constraints_pass(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "PASS" in result.stdout


# BAD COPIES
# Each edit must make the check fail with its own message.
BAD_COPIES = [
    ("wrong bank", lambda t: relocate(t, "timing_mark", "C23"),
     "timing_mark: pin C23 is in bank 2"),
    ("pin used twice", lambda t: relocate(t, "sdram_dq[1]", "B4"),
     "pin B4 is used by both"),
    ("complement pin taken", lambda t: relocate(t, "timing_mark", "J24"),
     "pin J24 is used by both"),
    ("receive clock on a complement pin", lambda t: relocate(t, "rgmii_rxc", "D11"),
     "rgmii_rxc: pin D11 has function 'PCLKC0_1'"),
    ("missing port", lambda t: drop_line(t, 'LOCATE COMP "led[2]"'),
     "port led[2] has no LOCATE"),
    ("missing io type", lambda t: drop_line(t, 'IOBUF PORT "phy_reset_n"'),
     "port phy_reset_n has no IOBUF IO_TYPE"),
    ("output on a C/D pair", lambda t: relocate(t, "link_out_data[0]", "C23"),
     "true LVDS needs an A/B pair"),
    ("link clock on a data pin", lambda t: relocate(relocate(t, "link_in_clk[0]", "J6"), "link_in_data[1]", "K5"),
     "link_in_clk[0]: pin J6 has function 'none'"),
    ("mixed VCCIO", lambda t: t.replace('"sdram_we_n" IO_TYPE=LVCMOS33', '"sdram_we_n" IO_TYPE=LVCMOS25'),
     "sdram_we_n: LVCMOS25 needs VCCIO 2.5 V, bank 1 is at 3.3 V"),
    ("no termination", lambda t: t.replace('"link_in_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100', '"link_in_data[7]" IO_TYPE=LVDS'),
     "link_in_data[7]: LVDS input without DIFFRESISTOR=100"),
    ("clock without frequency", lambda t: drop_line(t, 'FREQUENCY PORT "rgmii_rxc"'),
     "clock port rgmii_rxc needs FREQUENCY PORT 125.0 MHZ"),
    ("unknown pin", lambda t: relocate(t, "led[0]", "Z99"),
     "pin Z99 is not a CABGA554 pin"),
    ("unparsed statement", lambda t: t + 'LOCATE COMP led SITE "AB26";\n',
     "unparsed LPF statement"),
    ("configuration bank", lambda t: relocate(t, "board_id[3]", "AA1"),
     "in the configuration bank"),
]


@pytest.mark.parametrize("name, edit, message", BAD_COPIES, ids=[c[0] for c in BAD_COPIES])
def test_bad_copy_fails(tmp_path, name, edit, message):
    result = run_check(tmp_path, edit(LPF.read_text()))
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stderr, result.stderr
    assert "FAIL" in result.stderr


def test_missing_database_fails(tmp_path):
    result = run_check(tmp_path, iodb=tmp_path / "absent.json")
    assert result.returncode == 2
    assert "error" in result.stderr
