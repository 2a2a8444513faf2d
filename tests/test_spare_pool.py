import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "spare_pool.py")

POOL = """# kind\tcell\tneed\tpool
inv\tINVx1_ASAP7_75t_L\t10\t30
nand2\tNAND2x1_ASAP7_75t_L\t4\t12
xor2\tXOR2x1_ASAP7_75t_L\t0\t8
flop\tDFFHQNx1_ASAP7_75t_L\t1\t3
"""


def remap(**counts):
    lines = ["# remapped cones: a test"]
    lines += [f"# count\t{kind}\t{count}" for kind, count in counts.items()]
    return "\n".join(lines) + "\n"


def run(tmp_path, pool, remap_text):
    pool_path = tmp_path / "pool.tsv"
    remap_path = tmp_path / "remap.tsv"
    pool_path.write_text(pool)
    remap_path.write_text(remap_text)
    return subprocess.run([sys.executable, SCRIPT, str(pool_path), str(remap_path)],
                          capture_output=True, text=True)


def test_pool_of_three_times_the_need_passes(tmp_path):
    result = run(tmp_path, POOL, remap(inv=10, nand2=4, xor2=0, flop=1))
    assert result.returncode == 0, result.stdout
    assert "0 types short" in result.stdout


def test_pool_short_of_three_times_fails(tmp_path):
    result = run(tmp_path, POOL, remap(inv=11, nand2=4, flop=1))
    assert result.returncode == 1
    assert "SHORT inv" in result.stdout


def test_type_missing_from_the_pool_fails(tmp_path):
    result = run(tmp_path, POOL, remap(inv=10, nor2=1))
    assert result.returncode == 1
    assert "SHORT nor2" in result.stdout


def test_need_column_below_the_remap_fails(tmp_path):
    pool = POOL.replace("xor2\tXOR2x1_ASAP7_75t_L\t0\t8", "xor2\tXOR2x1_ASAP7_75t_L\t0\t30")
    result = run(tmp_path, pool, remap(xor2=2))
    assert result.returncode == 1
    assert "SHORT xor2" in result.stdout


def test_remap_without_counts_fails(tmp_path):
    result = run(tmp_path, POOL, "# remapped cones: nothing\n")
    assert result.returncode == 1
    assert "no count lines" in result.stdout
