import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases"
LPF = REPO / "constraints" / "l0du.lpf"
CHECKER = REPO / "scripts" / "check_constraints.py"
STUB = CASES / "top_ports_stub.v"
TOP = REPO / "rtl" / "l0du_top.v"

sys.path.insert(0, str(REPO / "scripts"))
import check_constraints  # noqa: E402


def run_checker(*args):
    return subprocess.run([sys.executable, str(CHECKER), *map(str, args)],
                          capture_output=True, text=True)


def tops():
    return [STUB] + ([TOP] if TOP.exists() else [])


# GOOD CONSTRAINTS
def test_lpf_is_what_the_generator_writes():
    result = subprocess.run([sys.executable, str(REPO / "scripts" / "pin_plan.py"), "--check", "--quiet"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize("top", tops(), ids=lambda p: p.name)
def test_good_lpf_passes(top):
    result = run_checker(top, LPF)
    assert result.returncode == 0, result.stderr
    assert "port bits" in result.stdout


def test_stub_matches_top_ports():
    assert TOP.exists(), "rtl/l0du_top.v is missing"
    assert check_constraints.parse_ports(STUB) == check_constraints.parse_ports(TOP)


# BAD CONSTRAINTS
# Each case differs from the good LPF in one place and must give exactly these errors.
BAD_CASES = {
    "missing_pin": ["dec_lane_p[1]: no LOCATE"],
    "missing_io_type": ["sdram_a[3]: no IO_TYPE"],
    "duplicate_pin": ["bus_err: pin AG32 already used by bus_rdy"],
    "wrong_bank": ["throttle_out: LVCMOS33 on pin H2 in bank 7"],
    "missing_frequency": ["rgmii_rxc: clock input without FREQUENCY"],
    "unknown_pin": ["accept_in: pin A1 is not a user I/O"],
    "lvds_output_c": ["dec_lane_p[0]: pin F4 (PIOC, side L) has no OUTPUT_LVDS"],
    "unparsed_line": ["unparsed line: IOBUF PORT \"bus_ale\"", "unparsed line: PULLMODE=UP;",
                      "bus_ale: no IO_TYPE"],
    "stale_port": ["constraint names 'sdram_a[13]'"],
}


def test_every_bad_case_file_is_listed():
    files = {p.name[len("constraints_bad_"):-len(".lpf")] for p in CASES.glob("constraints_bad_*.lpf")}
    assert files == set(BAD_CASES)


@pytest.mark.parametrize("case", sorted(BAD_CASES))
def test_bad_lpf_fails(case):
    result = run_checker(STUB, CASES / f"constraints_bad_{case}.lpf")
    assert result.returncode == 1, result.stdout + result.stderr
    errors = [line for line in result.stderr.splitlines() if line.startswith("error:")]
    assert len(errors) == len(BAD_CASES[case]), result.stderr
    for expected in BAD_CASES[case]:
        assert any(expected in e for e in errors), f"missing '{expected}' in:\n{result.stderr}"


def test_lvds_complement_pin_counts_as_used(tmp_path):
    # E4 is the complement of the dec_clk_p pair at D4
    lpf = tmp_path / "complement.lpf"
    lpf.write_text(LPF.read_text().replace('SITE "A28";', 'SITE "E4";'))
    result = run_checker(STUB, lpf)
    assert result.returncode == 1
    assert "throttle_out: pin E4 already used by dec_clk_p" in result.stderr


def test_non_ansi_port_list(tmp_path):
    top = tmp_path / "old_style.v"
    top.write_text("module l0du_top (a, b, c);\n  input a; output [1:0] b;\n  inout c;\nendmodule\n")
    assert check_constraints.parse_ports(top) == {"a": "input", "b[0]": "output", "b[1]": "output",
                                                  "c": "inout"}


# PLACEMENT IN NEXTPNR
# A wrapper with the top's ports drives every pin through the primitives the design uses
# (PLL reference input, IDDRX1F on the forwarded clocks, ODDRX2F on a bank 7 edge clock),
# so nextpnr and ecppack accept or reject the pin plan itself.
def build_wrapper(top):
    text = top.read_text()
    header = re.search(r"\bmodule\s+l0du_top\b.*?\);", check_constraints.strip_comments(text), re.S).group(0)
    ports = check_constraints.parse_ports(top)
    iotype = {}
    for line in LPF.read_text().splitlines():
        match = re.match(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+);', line)
        if match:
            iotype[match.group(1)] = match.group(2)

    body = []
    add = body.append
    add("""
    wire clk_core, clk_edge, lock_core, clk_osc, lock_osc, eclk, sclk;
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(3), .CLKOP_DIV(4), .CLKOS_DIV(2), .CLKOP_CPHASE(3), .CLKOS_CPHASE(1),
              .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")) pll_core (
        .CLKI(xing_clk_p), .CLKFB(clk_core), .CLKOP(clk_core), .CLKOS(clk_edge), .LOCK(lock_core),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));
    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_ENABLE("ENABLED"),
              .FEEDBK_PATH("CLKOP")) pll_osc (
        .CLKI(osc_25m), .CLKFB(clk_osc), .CLKOP(clk_osc), .LOCK(lock_osc),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));
    ECLKSYNCB edge_sync (.ECLKI(clk_edge), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) edge_div (.CLKI(eclk), .RST(~lock_core), .ALIGNWD(1'b0), .CDIVX(sclk));
    reg [7:0] core_state;
    reg [7:0] osc_state;
""")
    core_terms, osc_terms = [], []
    clocks = {b for b, d in ports.items() if d == "input" and check_constraints.CLOCK_TOKEN.search(b)}
    for n, (bit, direction) in enumerate(sorted(ports.items())):
        io = iotype[bit]
        name = f"w{n}"
        if bit in clocks:
            if io == "LVDS" or bit == "osc_25m":
                continue
            add(f"    reg {name}; always @(posedge {bit}) {name} <= ~{name} ^ core_state[0];")
            osc_terms.append(name)
        elif io == "LVDS" and direction == "input":
            group = re.match(r"(\w+)_lane_p\[\d+\]$", bit)
            assert group, f"no forwarded clock known for {bit}"
            clock = f"{group.group(1)}_clk_p"
            add(f"    wire {name}_d, {name}_q0, {name}_q1; reg {name};")
            add(f"    DELAYF #(.DEL_MODE(\"USER_DEFINED\"), .DEL_VALUE(0)) {name}_delay (.A({bit}), "
                f".LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z({name}_d), .CFLAG());")
            add(f"    IDDRX1F {name}_iddr (.D({name}_d), .SCLK({clock}), .RST(1'b0), "
                f".Q0({name}_q0), .Q1({name}_q1));")
            add(f"    always @(posedge {clock}) {name} <= {name}_q0 ^ {name}_q1 ^ {name};")
            core_terms.append(name)
        elif io == "LVDS":
            add(f"    ODDRX2F {name}_oddr (.D0(core_state[{n % 8}]), .D1(1'b0), .D2(core_state[{(n + 3) % 8}]), "
                f".D3(1'b1), .ECLK(eclk), .SCLK(sclk), .RST(1'b0), .Q({bit}));")
        elif direction == "input":
            osc_terms.append(bit)
        elif direction == "output":
            add(f"    assign {bit} = osc_state[{n % 8}];")
        else:
            add(f"    assign {bit} = osc_state[7] ? osc_state[{n % 7}] : 1'bz;")
            osc_terms.append(bit)
    add(f"    always @(posedge clk_core) core_state <= {{core_state[6:0], {' ^ '.join(core_terms)}}};")
    add(f"    always @(posedge clk_osc) osc_state <= {{osc_state[6:0], {' ^ '.join(osc_terms + ['lock_osc'])}}};")
    return header + "\n" + "\n".join(body) + "\nendmodule\n"


def test_nextpnr_places_every_port(tmp_path):
    # A missing nextpnr fails here rather than skipping the check
    assert shutil.which("nextpnr-ecp5"), "nextpnr-ecp5 not installed"
    top = TOP
    wrapper = tmp_path / "pin_plan_wrapper.v"
    wrapper.write_text(build_wrapper(top))
    assert run_checker(wrapper, LPF).returncode == 0

    netlist = tmp_path / "wrapper.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {wrapper}; synth_ecp5 -top l0du_top -json {netlist}"],
                   check=True, capture_output=True, text=True)
    log = tmp_path / "nextpnr.log"
    config = tmp_path / "wrapper.config"
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                             "--json", str(netlist), "--lpf", str(LPF), "--textcfg", str(config),
                             "--seed", "1", "-l", str(log)], capture_output=True, text=True)
    text = log.read_text()
    assert result.returncode == 0, text[-3000:]
    assert "ERROR" not in text
    placed = set(re.findall(r"pin '([^']+?)(?:\$tr_io)?' constrained to Bel", text))
    assert placed == set(check_constraints.parse_ports(top))
    assert "Promoted 'eclk' to bank 7 ECLK" in text
    assert re.search(r"placed PLL 'pll_core' at bel '\S+EHXPLL_UL'", text)
    subprocess.run(["ecppack", str(config), str(tmp_path / "wrapper.bit")], check=True, capture_output=True)
