"""The changed-mask list on small DEFs and a small technology LEF."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

TECHNOLOGY = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Active
  TYPE MASTERSLICE ;
END Active
LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M3
LAYER V3
  TYPE CUT ;
END V3
LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M4
VIA VIA12 Default
  LAYER M1 ;
 RECT -0.009 -0.011 0.009 0.011 ;
  LAYER M2 ;
 RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA12
VIA VIA23 Default
  LAYER M2 ;
 RECT -0.014 -0.009 0.014 0.009 ;
  LAYER M3 ;
 RECT -0.009 -0.014 0.009 0.014 ;
  LAYER V2 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA23
END LIBRARY
"""

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_1 site 0 0 N DO 100 BY 1 STEP 54 0 ;
VIAS 2 ;
    - via34_wide + VIARULE M4_M3 + CUTSIZE 18 24 + LAYERS M3 V3 M4 + CUTSPACING 18 18 + ENCLOSURE 0 0 2 0 + ROWCOL 1 2 ;
    - VIA34_rects + RECT M3 ( -9 -17 ) ( 9 17 ) + RECT M4 ( -20 -12 ) ( 20 12 ) + RECT V3 ( -9 -12 ) ( 9 12 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - CLOCK_RULE
      + LAYER M3 WIDTH 36 SPACING 36 ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - u1 INVx1 + PLACED ( 1000 2000 ) N ;
    - u2 NAND2x1 + PLACED ( 3000 2000 ) FS ;
    - spare_0_4_nand2 NAND2x1 + PLACED ( 5000 2000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 0 5000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 54 + SHAPE FOLLOWPIN ( 0 2000 ) ( 20000 2000 )
      NEW M2 0 + SHAPE STRIPE ( 5000 2000 ) via34_wide
      NEW M3 120 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 ) ;
END SPECIALNETS
"""

NETS = """NETS 2 ;
    - clk ( PIN clk ) ( u1 A ) + USE CLOCK + NONDEFAULTRULE CLOCK_RULE
      + ROUTED M3 ( 1000 5000 ) ( * 2000 )
      NEW M4 ( 0 5000 ) ( 1000 * )
      NEW M3 ( 1000 5000 ) VIA34_rects
      NEW M1 ( 1000 2000 ) VIA12
      NEW M2 ( 1000 2000 ) VIA23 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 2100 ) RECT ( -9 -9 9 9 )
      NEW M2 ( 1100 2100 ) ( 3000 * ) VIA23
      NEW M3 ( 3000 2100 ) ( * 2900 )
      NEW M1 ( 1100 2100 ) VIA12 ;
END NETS
END DESIGN
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


def run(tmp_path, reference, candidate, *options):
    write(tmp_path, "tech.lef", TECHNOLOGY)
    write(tmp_path, "reference.def", reference)
    write(tmp_path, "candidate.def", candidate)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/changed_masks.py"), "reference.def", "candidate.def",
         "--lef", "tech.lef", "-o", "masks.txt", *options],
        cwd=tmp_path, capture_output=True, text=True)
    table = (tmp_path / "masks.txt").read_text() if (tmp_path / "masks.txt").exists() else ""
    return result, table


def layer_rows(table):
    rows = {}
    for line in table.splitlines():
        fields = line.split()
        if len(fields) == 14 and fields[1] in ("same", "changed"):
            rows[fields[0]] = fields
    return rows


def changes(table):
    # Layers with a change, and the columns that changed on each
    found = {}
    for layer, fields in layer_rows(table).items():
        columns = {}
        for column, index in zip(("wires", "vias", "special", "fill", "pins"), range(3, 13, 2)):
            if fields[index] != "+0" or fields[index + 1] != "-0":
                columns[column] = (fields[index], fields[index + 1])
        if columns:
            found[layer] = columns
    return found


def test_same_layout_changes_nothing(tmp_path):
    layout = HEADER + NETS
    result, table = run(tmp_path, layout, layout, "--metal-only")
    assert result.returncode == 0, result.stdout + result.stderr
    assert changes(table) == {}
    assert "metal-only: PASS" in result.stdout
    assert "changed nets and pins: 0" in table
    rows = layer_rows(table)
    assert set(rows) == {"M1", "V1", "M2", "V2", "M3", "V3", "M4"}
    assert rows["V3"][2] == "2"


def test_order_and_direction_of_wires_do_not_count(tmp_path):
    reordered = NETS.replace(
        "      + ROUTED M3 ( 1000 5000 ) ( * 2000 )\n      NEW M4 ( 0 5000 ) ( 1000 * )\n",
        "      + ROUTED M4 ( 1000 5000 ) ( 0 * )\n      NEW M3 ( 1000 2000 ) ( * 5000 )\n")
    assert reordered != NETS
    result, table = run(tmp_path, HEADER + NETS, HEADER + reordered, "--metal-only")
    assert result.returncode == 0, result.stdout + result.stderr
    assert changes(table) == {}


def test_moved_segment_and_added_via(tmp_path):
    edited = NETS.replace("      NEW M3 ( 3000 2100 ) ( * 2900 )\n",
                          "      NEW M3 ( 3036 2100 ) ( * 2900 )\n      NEW M3 ( 3036 2900 ) via34_wide\n")
    result, table = run(tmp_path, HEADER + NETS, HEADER + edited, "--metal-only")
    assert result.returncode == 0, result.stdout + result.stderr
    assert changes(table) == {
        "M3": {"wires": ("+1", "-1"), "vias": ("+1", "-0")},
        "V3": {"vias": ("+1", "-0")},
        "M4": {"vias": ("+1", "-0")},
    }
    assert "\nnet      n1  M3 V3 M4\n" in table
    assert "changed nets and pins: 1" in table


def test_vias_resolve_to_their_cut_layers(tmp_path):
    # One via of each kind removed: from the technology LEF, from a DEF via
    # rule and from DEF rectangles
    edited = (NETS.replace("      NEW M1 ( 1000 2000 ) VIA12\n", "")
              .replace("      NEW M3 ( 1000 5000 ) VIA34_rects\n", ""))
    special = HEADER.replace("      NEW M2 0 + SHAPE STRIPE ( 5000 2000 ) via34_wide\n", "")
    result, table = run(tmp_path, HEADER + NETS, special + edited)
    assert result.returncode == 0, result.stdout + result.stderr
    assert changes(table) == {
        "M1": {"vias": ("+0", "-1")},
        "V1": {"vias": ("+0", "-1")},
        "M2": {"vias": ("+0", "-1")},
        "M3": {"vias": ("+0", "-1"), "special": ("+0", "-1")},
        "V3": {"vias": ("+0", "-1"), "special": ("+0", "-1")},
        "M4": {"vias": ("+0", "-1"), "special": ("+0", "-1")},
    }
    assert "\nnet      clk  M1 V1 M2 M3 V3 M4\n" in table
    assert "\nspecial  VDD  M3 V3 M4\n" in table


def test_changed_via_definition_counts_at_each_use(tmp_path):
    wider = HEADER.replace("+ CUTSIZE 18 24", "+ CUTSIZE 18 36")
    result, table = run(tmp_path, HEADER + NETS, wider + NETS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert changes(table) == {layer: {"special": ("+1", "-1")} for layer in ("M3", "V3", "M4")}


def test_wider_rule_changes_the_clock_wires(tmp_path):
    wider = HEADER.replace("+ LAYER M3 WIDTH 36 SPACING 36", "+ LAYER M3 WIDTH 54 SPACING 36")
    result, table = run(tmp_path, HEADER + NETS, wider + NETS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert changes(table) == {"M3": {"wires": ("+1", "-1")}, "M4": {"wires": ("+1", "-1")}}


def test_moved_pin_counts_on_its_layer(tmp_path):
    moved = HEADER.replace("+ PLACED ( 0 5000 ) E", "+ PLACED ( 0 5400 ) E")
    result, table = run(tmp_path, HEADER + NETS, moved + NETS, "--metal-only")
    assert result.returncode == 0, result.stdout + result.stderr
    assert changes(table) == {"M4": {"pins": ("+1", "-1")}}

    # The same pin with its placement written ahead of its shape
    reordered = HEADER.replace("        + LAYER M4 ( -12 -36 ) ( 12 36 )\n        + PLACED ( 0 5000 ) E ;",
                               "        + PLACED ( 0 5000 ) E\n        + LAYER M4 ( -12 -36 ) ( 12 36 ) ;")
    assert reordered != HEADER
    result, table = run(tmp_path, HEADER + NETS, reordered + NETS, "--metal-only")
    assert result.returncode == 0, result.stdout + result.stderr
    assert changes(table) == {}


def test_moved_component_fails_metal_only(tmp_path):
    moved = HEADER.replace("spare_0_4_nand2 NAND2x1 + PLACED ( 5000 2000 )",
                           "spare_0_4_nand2 NAND2x1 + PLACED ( 5054 2000 )")
    result, table = run(tmp_path, HEADER + NETS, moved + NETS, "--metal-only")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "metal-only: FAIL" in result.stdout
    assert "base   changed" in table and "1 moved" in table
    assert "spare_0_4_nand2" in table
    assert changes(table) == {}

    result, table = run(tmp_path, HEADER + NETS, moved + NETS)
    assert result.returncode == 0, result.stdout + result.stderr


def test_resized_and_added_components_fail_metal_only(tmp_path):
    resized = HEADER.replace("COMPONENTS 3 ;", "COMPONENTS 4 ;").replace(
        "    - u2 NAND2x1 ", "    - u3 INVx1 + PLACED ( 7000 2000 ) N ;\n    - u2 NAND2x2 ")
    result, table = run(tmp_path, HEADER + NETS, resized + NETS, "--metal-only")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "1 added, 1 changed master" in table


def test_unparsed_line_is_an_error(tmp_path):
    for broken in (NETS.replace("      NEW M3 ( 3000 2100 ) ( * 2900 )", "      NEW M3 ( 3000 2100 ) ( * 2900 ) JUNK"),
                   NETS.replace("VIA12 ;", "VIA99 ;"),
                   NETS.replace("NEW M4 ( 0 5000 )", "NEW M10 ( 0 5000 )"),
                   NETS.replace("NETS 2 ;", "NETS 3 ;"),
                   NETS.replace("END NETS\n", ""),
                   NETS + "SOMETHING else ;\n",
                   NETS.replace("( * 2900 )", "( * 2900.5 )")):
        result, table = run(tmp_path, HEADER + NETS, HEADER + broken, "--metal-only")
        assert result.returncode == 2, broken + result.stdout + result.stderr
        assert "cannot run" in result.stdout
        assert not (tmp_path / "masks.txt").exists()


def test_missing_technology_is_an_error(tmp_path):
    write(tmp_path, "layout.def", HEADER + NETS)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/changed_masks.py"), "layout.def", "layout.def", "--lef", "none.lef"],
        cwd=tmp_path, capture_output=True, text=True)
    assert result.returncode == 2
