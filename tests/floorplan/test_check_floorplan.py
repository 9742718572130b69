"""Floorplan check against broken inputs"""

import os
import pathlib
import subprocess

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
GOOD_CONFIG = "export MAX_ROUTING_LAYER = M5\nexport MIN_CLK_ROUTING_LAYER = M4\nexport MACRO_PLACE_HALO = 1 1\n"
BAD_CONFIG = "export MAX_ROUTING_LAYER = M7\nexport MIN_CLK_ROUTING_LAYER = M4\nexport MACRO_PLACE_HALO = 1 1\n"


def openroad(*args):
    return subprocess.run(["openroad", "-python", "-no_splash", "-exit", *map(str, args)],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


def check(tmp_path, kind, config_text):
    database = tmp_path / f"{kind}.odb"
    made = openroad(HERE / "make_database.py", kind, database)
    assert made.returncode == 0, made.stdout + made.stderr
    config = tmp_path / "config.mk"
    config.write_text(config_text)
    pending = tmp_path / "pending"
    pending.write_text("")
    done = openroad(ROOT / "scripts" / "check_floorplan.py", "--level", "svd_slice", "--database", database,
                    "--config", config, "--pending", pending)
    print(done.stdout)
    verdicts = {}
    for line in done.stdout.splitlines():
        word, _, rest = line.partition("  ")
        if word in ("PASS", "FAIL", "MISS"):
            verdicts[rest.split(":")[0]] = word
    return done.returncode, verdicts


def test_good_slice_passes_its_floorplan_items(tmp_path):
    code, verdicts = check(tmp_path, "good", GOOD_CONFIG)
    for item in ("layers/signal", "pins/sides", "macros/orientation", "macros/order", "macros/north", "macros/channels"):
        assert verdicts[item] == "PASS", item
    assert verdicts["scan/chains"] == "FAIL"
    assert code == 1


def test_broken_slice_fails(tmp_path):
    code, verdicts = check(tmp_path, "bad", BAD_CONFIG)
    assert code == 1
    for item in ("layers/signal", "pins/sides", "macros/orientation", "macros/north"):
        assert verdicts[item] == "FAIL", item


def test_listed_miss_does_not_fail_and_stale_row_does(tmp_path):
    database = tmp_path / "good.odb"
    assert openroad(HERE / "make_database.py", "good", database).returncode == 0
    config = tmp_path / "config.mk"
    config.write_text(GOOD_CONFIG)
    pending = tmp_path / "pending"
    pending.write_text("check_floorplan/svd_slice/scan/chains  not stitched yet\n"
                       "check_floorplan/svd_slice/pins/sides  stale row\n")
    done = openroad(ROOT / "scripts" / "check_floorplan.py", "--level", "svd_slice", "--database", database,
                    "--config", config, "--pending", pending)
    print(done.stdout)
    assert "MISS  scan/chains" in done.stdout
    assert "remove its row check_floorplan/svd_slice/pins/sides" in done.stdout
