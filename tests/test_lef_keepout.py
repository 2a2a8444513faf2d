import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts/lef_keepout.py")

LEF = """MACRO imr
  SIZE 20 BY 10 ;
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0 0 20 10 ;
    LAYER M5 ;
     RECT  0 0 20 10 ;
  END
END imr
"""

DEF = """UNITS DISTANCE MICRONS 1000 ;
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 4000 3000 ) ( 8000 6000 ) ;
END BLOCKAGES
"""


def run(tmp_path, lef, def_text):
    (tmp_path / "in.lef").write_text(lef)
    (tmp_path / "in.def").write_text(def_text)
    return subprocess.run([sys.executable, SCRIPT, str(tmp_path / "in.lef"), str(tmp_path / "in.def"),
                           str(tmp_path / "out.lef")], capture_output=True, text=True)


def test_keepout_is_cut_from_lower_layers_only(tmp_path):
    result = run(tmp_path, LEF, DEF)
    assert result.returncode == 0, result.stderr
    assert "2 obstructions opened at (4, 3) to (8, 6)" in result.stdout
    text = (tmp_path / "out.lef").read_text()
    m1 = text.split("LAYER M1 ;")[1].split("LAYER")[0]
    assert "RECT  0 0 20 3 ;" in m1
    assert "RECT  0 6 20 10 ;" in m1
    assert "RECT  0 3 4 6 ;" in m1
    assert "RECT  8 3 20 6 ;" in m1
    m5 = text.split("LAYER M5 ;")[1]
    assert "RECT  0 0 20 10 ;" in m5


def test_missing_blockage_fails(tmp_path):
    result = run(tmp_path, LEF, "UNITS DISTANCE MICRONS 1000 ;\n")
    assert result.returncode != 0
    assert "no BLOCKAGES section" in result.stderr


def test_unparsed_obstruction_fails(tmp_path):
    result = run(tmp_path, LEF.replace("RECT  0 0 20 10 ;", "RECT MASK 1 0 0 20 10 ;", 1), DEF)
    assert result.returncode != 0
    assert "unparsed obstruction" in result.stderr
