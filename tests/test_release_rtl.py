import hashlib
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "release_rtl.py"


def run(*args, cwd):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], cwd=cwd, capture_output=True, text=True)


def release(tmp_path):
    root = tmp_path / "copy"
    (root / "rtl").mkdir(parents=True)
    lines = []
    for name, text in (("rtl/a.sv", "module a; endmodule\n"), ("rtl/b.sv", "module b; endmodule\n")):
        (root / name).write_text(text)
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  {name}")
    listing = tmp_path / "release.sha256"
    listing.write_text("\n".join(lines) + "\n")
    return root, listing


def test_release_rtl_passes(tmp_path):
    root, listing = release(tmp_path)
    result = run("check", listing, root, root / "rtl/a.sv", root / "rtl/b.sv", cwd=tmp_path)
    assert result.returncode == 0, result.stdout
    written = run("write", root, root / "rtl/b.sv", root / "rtl/a.sv", cwd=tmp_path)
    (tmp_path / "synth.sha256").write_text(written.stdout)
    assert run("same", listing, tmp_path / "synth.sha256", cwd=tmp_path).returncode == 0


def test_changed_file_fails(tmp_path):
    root, listing = release(tmp_path)
    (root / "rtl/b.sv").write_text("module b; wire w; endmodule\n")
    result = run("check", listing, root, root / "rtl/a.sv", root / "rtl/b.sv", cwd=tmp_path)
    assert result.returncode == 1
    assert "rtl/b.sv differs" in result.stdout


def test_other_files_fail(tmp_path):
    root, listing = release(tmp_path)
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl/a.sv").write_text("module a; endmodule\n")
    result = run("check", listing, root, tmp_path / "rtl/a.sv", cwd=tmp_path)
    assert result.returncode == 1
    assert "is not part of" in result.stdout and "is not among the RTL" in result.stdout


def test_missing_record_fails(tmp_path):
    root, listing = release(tmp_path)
    result = run("same", listing, tmp_path / "none.sha256", "--what", "build/layout", cwd=tmp_path)
    assert result.returncode == 1
    assert "has no record of its RTL" in result.stdout


def test_bad_listing_fails(tmp_path):
    root, listing = release(tmp_path)
    listing.write_text("not a listing\n")
    result = run("check", listing, root, root / "rtl/a.sv", cwd=tmp_path)
    assert result.returncode != 0
    assert "not a sha256sum line" in result.stderr
