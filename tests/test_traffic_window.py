"""The workload windows on small value-change dumps, and the copies and run checks made from them."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PORTS = ("clk", "rst_n", "sym_valid", "sym_ready", "req_valid", "req_ready", "rep_valid", "rep_ready",
         "reg_req", "reg_ack")
EDGES = 80

CONFIG = """# Sign-off of the block
design = "rqe_top"

[power]
activity = "workload.vcd"
scope = "rqe_tb/dut"

[ir]
limit_mv = 18.9
"""


def levels():
    # Port values as sampled at each rising edge of clk, at 1 ns from 0.5 ns
    sampled = {port: ["0"] * EDGES for port in PORTS[1:]}

    def drive(port, edges, value="1"):
        for edge in edges:
            sampled[port][edge] = value

    # Reset, with a port left unknown in it
    drive("rst_n", range(4, EDGES))
    drive("sym_ready", range(4), "x")

    # Idle, with register writes
    drive("reg_req", range(22, 26))
    drive("reg_ack", range(23, 27))

    # Load, stalled once
    drive("sym_valid", range(44, 56))
    drive("sym_ready", [*range(44, 52), *range(53, 56)])

    # Traffic
    drive("req_valid", [56, 57, 58, 60, 64, 66, 68])
    drive("req_ready", [56, 57, 60, 64, 66])
    drive("rep_valid", [*range(61, 66), *range(70, 74)])
    drive("rep_ready", [*range(62, 66), *range(69, 74)])
    drive("sym_valid", [63, 64])
    drive("sym_ready", [63, 64])
    drive("reg_req", [65])
    return sampled


def dump(sampled):
    codes = {port: chr(33 + index) for index, port in enumerate(PORTS)}
    lines = ["$timescale 1ps $end", "$scope module rqe_tb $end", "$scope module dut $end"]
    lines += [f"$var wire 1 {codes[port]} {port} $end" for port in PORTS]
    lines += ["$var wire 4 ~ state [3:0] $end", "$upscope $end", "$upscope $end", "$enddefinitions $end"]
    lines += ["#0", "$dumpvars", f"0{codes['clk']}", "b0000 ~"]
    lines += [f"{sampled[port][0]}{codes[port]}" for port in sampled]
    lines.append("$end")

    # Each cycle's values change at the rising edge that ends the cycle before
    for edge in range(EDGES):
        lines += [f"#{1000 * edge + 500}", f"1{codes['clk']}", f"b{edge % 16:04b} ~"]
        if edge + 1 < EDGES:
            lines += [f"{sampled[port][edge + 1]}{codes[port]}" for port in sampled
                      if sampled[port][edge + 1] != sampled[port][edge]]
        lines += [f"#{1000 * edge + 1000}", f"0{codes['clk']}"]
    return "\n".join(lines) + "\n"


def run(tmp_path, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts/traffic_window.py"), *arguments],
                          cwd=tmp_path, capture_output=True, text=True)


def derive(tmp_path, text):
    (tmp_path / "workload.vcd").write_text(text)
    return run(tmp_path, "derive", "workload.vcd", "--json", "windows.json", "--min-edges", "4")


def windows(tmp_path):
    result = derive(tmp_path, dump(levels()))
    assert result.returncode == 0, result.stdout + result.stderr
    return json.loads((tmp_path / "windows.json").read_text())


def fails(result, message):
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stderr.startswith("traffic_window: "), result.stderr
    assert message in result.stderr, result.stderr


def test_derive_finds_the_windows(tmp_path):
    result = windows(tmp_path)
    assert {key: result[key] for key in ("period_ns", "clk_edges", "end_ns", "symbol_words", "requests",
                                          "repair_words")} == {
        "period_ns": 1.0, "clk_edges": 80, "end_ns": 80.0, "symbol_words": 13, "requests": 5, "repair_words": 8}
    assert result["windows"] == {
        "traffic": {"from_ns": 62.25, "to_ns": 67.25, "first_edge": 63, "last_edge": 67, "edges": 5,
                    "symbol_words": 2, "requests": 2, "repair_words": 4, "register_edges": 1},
        "load": {"from_ns": 44.25, "to_ns": 52.25, "first_edge": 45, "last_edge": 52, "edges": 8,
                 "symbol_words": 8, "requests": 0, "repair_words": 0, "register_edges": 0},
        "idle": {"from_ns": 20.25, "to_ns": 28.25, "first_edge": 21, "last_edge": 28, "edges": 8,
                 "symbol_words": 0, "requests": 0, "repair_words": 0, "register_edges": 4},
    }


def test_derive_fails_on_bad_dumps(tmp_path):
    text = dump(levels())
    result = derive(tmp_path, text.replace("$enddefinitions $end\n", ""))
    fails(result, "no $enddefinitions")

    sampled = levels()
    sampled["rep_ready"] = ["0"] * EDGES
    fails(derive(tmp_path, dump(sampled)), "no repair word")

    # Requests end before the first repair word
    sampled = levels()
    sampled["req_valid"][64] = sampled["req_valid"][66] = "0"
    fails(derive(tmp_path, dump(sampled)), "comes after the last request")

    sampled = levels()
    sampled["sym_ready"][30] = "x"
    fails(derive(tmp_path, dump(sampled)), "unknown at 1 clk edges out of reset, the first at 30.500 ns")


def test_config_sets_the_window_after_power(tmp_path):
    windows(tmp_path)
    (tmp_path / "signoff.toml").write_text(CONFIG)
    result = run(tmp_path, "config", "signoff.toml", "windows.json", "traffic", "traffic.toml")
    assert result.returncode == 0, result.stdout + result.stderr
    expected = CONFIG.replace("[power]\n", "[power]\nfrom_ns = 62.250\nto_ns = 67.250\n")
    assert (tmp_path / "traffic.toml").read_text() == expected

    result = run(tmp_path, "config", "signoff.toml", "windows.json", "whole", "whole.toml")
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "whole.toml").read_text() == CONFIG


def test_config_fails_on_a_set_window_or_two_power_tables(tmp_path):
    windows(tmp_path)
    (tmp_path / "set.toml").write_text(CONFIG.replace("[power]\n", "[power]\nfrom_ns = 10.0\n"))
    (tmp_path / "twice.toml").write_text(CONFIG + "\n[power]\nscope = \"rqe_tb\"\n")
    for config, window, message in (("set.toml", "traffic", "already sets a workload window"),
                                    ("twice.toml", "load", "2 [power] tables"),
                                    ("set.toml", "whole", "so it is not the whole run")):
        fails(run(tmp_path, "config", config, "windows.json", window, "out.toml"), message)
        assert not (tmp_path / "out.toml").exists()


def check(tmp_path, window, log, workload_ns):
    (tmp_path / "run/activity").mkdir(parents=True, exist_ok=True)
    (tmp_path / "run/activity/run.log").write_text(f"reading workload.vcd\n{log}\n")
    (tmp_path / "run/report.json").write_text(json.dumps({"figures": {"workload_ns": workload_ns}}))
    return run(tmp_path, "check-run", "run", "windows.json", window)


def test_check_run(tmp_path):
    windows(tmp_path)
    result = check(tmp_path, "traffic", "SIGNOFF clock clk 1 79", 5.0)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "traffic: 62.250 to 67.250 ns, 5 edges" in result.stdout
    result = check(tmp_path, "whole", "SIGNOFF clock clk 1.000 79", 80.0)
    assert result.returncode == 0, result.stdout + result.stderr

    fails(check(tmp_path, "traffic", "SIGNOFF clock clk 0.69 79", 5.0), "another period")
    fails(check(tmp_path, "traffic", "SIGNOFF clock clk 1 80", 5.0), "another number of clk edges")
    fails(check(tmp_path, "load", "SIGNOFF clock clk 1 79", 5.0), "another time than the window")
    fails(check(tmp_path, "traffic", "SIGNOFF clock main 1 79", 5.0), "no 'SIGNOFF clock clk' line")
    fails(check(tmp_path, "whole", "SIGNOFF clock clk 1 79", 80.5), "covers more time than the run")
