import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "python_needs.py"


def run(*paths):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)], capture_output=True, text=True)


def test_standard_library_only(tmp_path):
    script = tmp_path / "plain.py"
    script.write_text("import json\nfrom pathlib import Path\n")
    result = run(script)
    assert result.returncode == 0
    assert "packages needed: none" in result.stdout


def test_missing_package_is_named(tmp_path):
    script = tmp_path / "needs.py"
    script.write_text("import sys\n\ndef main():\n    import no_such_package_here.sub\n")
    result = run(script)
    assert result.returncode == 1
    assert "missing Python package: no_such_package_here" in result.stdout


def test_missing_package_behind_a_local_module(tmp_path):
    (tmp_path / "helper.py").write_text("import no_such_package_either\n")
    script = tmp_path / "main.py"
    script.write_text("import helper\n")
    result = run(script)
    assert result.returncode == 1
    assert "no_such_package_either, imported by" in result.stdout
    assert "helper.py" in result.stdout


def test_missing_script_fails(tmp_path):
    assert run(tmp_path / "absent.py").returncode != 0
