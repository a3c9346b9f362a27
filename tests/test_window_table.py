"""The power and IR table of the windows on small sign-off reports and power tables."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Row, count, then mW in the traffic, load and idle windows
ROWS = (
    ("SRAM clock pins, banks 256x128", 16, 60.0, 50.0, 40.0),
    ("SRAM clock pins, V tables 256x32", 4, 15.0, 12.0, 10.0),
    ("IR load, banks 256x128", 16, 56.0, 56.0, 56.0),
    ("IR load, V tables 256x32", 4, 4.0, 4.0, 4.0),
    ("macro enable and data pins", 25, 4.0, 3.0, 0.5),
    ("macro leakage", 25, 3.0, 3.0, 3.0),
    ("clock tree (buffers, inverters, gates)", 4000, 14.0, 12.0, 9.0),
    ("registers", 16000, 23.0, 18.0, 6.0),
    ("logic (other standard cells)", 100000, 30.0, 20.0, 4.0),
    ("cell leakage", 120000, 0.3, 0.3, 0.3),
)

# Time covered, then the VDD and VSS drops in %
WINDOWS = {"traffic": (4137.93, 2.731, 2.5044), "load": (2000.0, 2.2, 2.0), "idle": (1500.0, 1.5, 1.4)}


def rows(window):
    column = list(WINDOWS).index(window)
    return [(name, count, values[column]) for name, count, *values in ROWS]


def table(rows, figure=None):
    total = sum(mw for *_, mw in rows)
    figure = total if figure is None else figure
    lines = [f"{name:<44}{count:>8}{mw:>11.3f} mW{100 * mw / total:>7.1f} %" for name, count, mw in rows]
    lines += [f"{'sum of the rows':<52}{figure:>11.3f} mW", f"{'sign-off power figure':<52}{figure:>11.3f} mW"]
    return "\n".join(["", *lines, "", "note: IR loads from the configuration", ""])


def report(power, covered, vdd, vss, status="pass"):
    items = [{"name": f"drop/{rail}", "status": status, "text": f"{drop} % (at most 3), 19.1 mV at u_rob"}
             for rail, drop in (("VDD", vdd), ("VSS", vss))]
    return {"figures": {"power_mw": power, "workload_ns": covered},
            "checks": {"power": {"status": "pass", "items": []}, "ir": {"status": status, "items": items}}}


def good():
    tables = {window: table(rows(window)) for window in WINDOWS}

    # Sign-off keeps more digits than the table
    reports = {window: report(sum(mw for *_, mw in rows(window)) + 0.0003, *WINDOWS[window]) for window in WINDOWS}
    return reports, tables


def run(tmp_path, reports, tables, columns=None):
    for window in reports:
        (tmp_path / window).mkdir(exist_ok=True)
        (tmp_path / window / "report.json").write_text(json.dumps(reports[window]))
        (tmp_path / f"{window}.txt").write_text(tables[window])
    if columns is None:
        columns = [f"{window}={tmp_path / window},{tmp_path / window}.txt" for window in reports]
    arguments = [argument for column in columns for argument in ("--column", column)]
    return subprocess.run([sys.executable, str(ROOT / "scripts/window_table.py"), "--title", "Power by window",
                           *arguments], capture_output=True, text=True)


def cells(text):
    lines = text.splitlines()
    assert lines[:3] == [".. list-table:: Power by window", "   :header-rows: 1", ""]
    table = []
    for line in lines[3:]:
        assert line.startswith(("   * - ", "     - ")), line
        if line.startswith("   * - "):
            table.append([])
        table[-1].append(line[7:])
    assert all(len(row) == 5 for row in table)
    return {row[0]: row[1:] for row in table}


def fails(result, message):
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stderr.startswith("window_table: "), result.stderr
    assert message in result.stderr, result.stderr


def test_parts_totals_and_chip_estimate(tmp_path):
    reports, tables = good()
    result = run(tmp_path, reports, tables)
    assert result.returncode == 0, result.stdout + result.stderr

    # Chip is traffic plus load less idle, and its drops scale with power
    power = {window: reports[window]["figures"]["power_mw"] for window in WINDOWS}
    scale = (power["traffic"] + power["load"] - power["idle"]) / power["traffic"]
    assert cells(result.stdout) == {
        "Part, mW": ["traffic", "load", "idle", "chip (estimate)"],
        "SRAM clock pins": ["75.0", "62.0", "50.0", "87.0"],
        "macro loads for the IR analysis": ["60.0", "60.0", "60.0", "60.0"],
        "macro enable and data pins, macro leakage": ["7.0", "6.0", "3.5", "9.5"],
        "clock tree": ["14.0", "12.0", "9.0", "17.0"],
        "registers": ["23.0", "18.0", "6.0", "35.0"],
        "logic": ["30.0", "20.0", "4.0", "46.0"],
        "cell leakage": ["0.3", "0.3", "0.3", "0.3"],
        "total": ["209.3", "178.3", "132.8", "254.8"],
        "IR drop, VDD": ["2.73%", "2.20%", "1.50%", f"{2.731 * scale:.2f}%"],
        "IR drop, VSS": ["2.50%", "2.00%", "1.40%", f"{2.5044 * scale:.2f}%"],
        "time covered": ["4,138 ns", "2,000 ns", "1,500 ns", "traffic, with the load's rise"],
    }
    assert f"{2.731 * scale:.2f}" == "3.32"


def test_drop_over_the_limit_is_given(tmp_path):
    reports, tables = good()
    reports["traffic"] = report(reports["traffic"]["figures"]["power_mw"], 4137.93, 3.204, 2.5044, status="fail")
    result = run(tmp_path, reports, tables)
    assert result.returncode == 0, result.stdout + result.stderr
    assert cells(result.stdout)["IR drop, VDD"][0] == "3.20%"


def test_fails_on_bad_tables(tmp_path):
    reports, tables = good()
    tables["load"] = tables["load"].replace("18.000 mW", "18 mW")
    fails(run(tmp_path, reports, tables), "unreadable row")

    reports, tables = good()
    tables["idle"] = table(rows("idle") + [("pad ring", 4, 1.0)])
    fails(run(tmp_path, reports, tables), "the row 'pad ring' belongs to no part")

    # Rows short of both figures, of the sign-off figure alone, then the sum of the rows alone off
    reports, tables = good()
    for text in (table(rows("traffic"), figure=210.3),
                 table(rows("traffic")).replace("209.300 mW\n\nnote", "210.300 mW\n\nnote"),
                 table(rows("traffic")).replace("209.300 mW\nsign-off", "210.300 mW\nsign-off")):
        tables["traffic"] = text
        fails(run(tmp_path, reports, tables), "traffic.txt: the parts sum to 209.300 mW")

    reports, tables = good()
    reports["load"]["figures"]["power_mw"] += 0.01
    fails(run(tmp_path, reports, tables), "load.txt: 178.300 mW against 178.310 mW in")


def test_fails_on_bad_reports(tmp_path):
    reports, tables = good()
    reports["idle"]["checks"]["ir"]["items"].pop()
    fails(run(tmp_path, reports, tables), "drops for ['VDD'] where VDD and VSS are expected")

    reports, tables = good()
    reports["traffic"]["checks"]["ir"]["status"] = "not run"
    fails(run(tmp_path, reports, tables), "the ir check reads not run")

    # A check left out of the report, or without a status
    del reports["traffic"]["checks"]["ir"]["status"]
    fails(run(tmp_path, reports, tables), "the ir check reads not run")
    del reports["traffic"]["checks"]["ir"]
    fails(run(tmp_path, reports, tables), "the ir check reads not run")


def test_fails_on_bad_columns(tmp_path):
    reports, tables = good()
    columns = [f"{window}={tmp_path / window},{tmp_path / window}.txt" for window in ("traffic", "load")]
    fails(run(tmp_path, reports, tables, columns), "no column for idle")
    fails(run(tmp_path, reports, tables, [*columns, f"idle={tmp_path / 'idle'}"]), "NAME=RUN,TABLE expected")
    fails(run(tmp_path, reports, tables, [*columns, "idle"]), "NAME=RUN,TABLE expected")
