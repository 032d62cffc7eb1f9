# ============================================================================
# test_check_views.py
# Hand-off view check on clean and damaged views
# ============================================================================

import importlib.util
import os
import shutil
import subprocess
import sys
import tempfile
import time
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "views"
CHECK = ROOT / "scripts" / "check_views.py"

specification = importlib.util.spec_from_file_location("handoff", ROOT / "scripts" / "handoff.py")
handoff = importlib.util.module_from_spec(specification)
specification.loader.exec_module(handoff)

# HEADER (version 600), then ENDLIB
GDS_STUB = bytes.fromhex("000600020258" "00040400")


def flat_entries(folder):
    return [handoff.entry(folder / "flat", name, "flat_timing", {"stage": "fixture"})
            for name in sorted(path.name for path in (folder / "flat").iterdir())]


def lay_out(folder):
    """The views of tests/cases/views, with a GDS stub, flat timing stubs and a manifest."""
    shutil.copytree(CASES, folder)
    for level in ("lane_decoder", "arq_link"):
        (folder / level / f"{level}.gds").write_bytes(GDS_STUB)
    (folder / "flat").mkdir()
    (folder / "flat" / "budget_table.rst").write_text("budget table\n")
    (folder / "flat" / "arq_link_func_slow_summary.txt").write_text("setup_wns_ps  1.0\n")
    refresh_manifest(folder)
    return folder


def refresh_manifest(folder, flat=True):
    """Manifest rewritten after a damage that the manifest itself must not show."""
    levels = {}
    for level in ("lane_decoder", "arq_link"):
        names = sorted(path.name for path in (folder / level).iterdir())
        levels[level] = {"stage": "fixture",
                         "files": [handoff.entry(folder / level, name, "view", {"stage": "fixture"}) for name in names]}
    handoff.write_manifest(folder, levels, {"commit": None}, flat_entries(folder) if flat else None)


def edit(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} not in {path}"
    path.write_text(text.replace(old, new, 1))


class CheckViews(unittest.TestCase):

    def setUp(self):
        self.scratch = Path(tempfile.mkdtemp(prefix="views-"))
        self.views = lay_out(self.scratch / "handoff")
        self.decoder = self.views / "lane_decoder"
        self.top = self.views / "arq_link"

    def tearDown(self):
        shutil.rmtree(self.scratch)

    def check(self, *extra):
        result = subprocess.run([sys.executable, str(CHECK), str(self.views), "--top", "arq_link", *extra],
                                capture_output=True, text=True)
        return result.returncode, result.stdout

    def assert_fails(self, *messages, extra=()):
        code, output = self.check(*extra)
        self.assertEqual(code, 1, output)
        for message in messages:
            self.assertIn(message, output)
        return output

    def test_clean_views_pass(self):
        code, output = self.check("--hashes")
        self.assertEqual(code, 0, output)
        self.assertIn("views: 4 passed, 0 failed", output)

    def test_renamed_lef_pin(self):
        edit(self.decoder / "lane_decoder.lef", "PIN rx_data[2]\n", "PIN rx_dat[2]\n")
        edit(self.decoder / "lane_decoder.lef", "END rx_data[2]\n", "END rx_dat[2]\n")
        refresh_manifest(self.views)
        self.assert_fails("lane_decoder.lef has pin rx_dat, which the netlist has not",
                          "lane_decoder.lef pin rx_data is 3 bits, the netlist's 4")

    def test_flipped_liberty_direction(self):
        edit(self.decoder / "lane_decoder_typical.lib",
             'pin("seg_valid") {\n      direction : output;', 'pin("seg_valid") {\n      direction : input;')
        refresh_manifest(self.views)
        output = self.assert_fails("lane_decoder_typical.lib pin seg_valid is input, the netlist's output")
        self.assertNotIn("lane_decoder_slow.lib", output)

    def test_flipped_bus_bit_direction(self):
        edit(self.decoder / "lane_decoder_fast.lib",
             'pin("seg_data[0]") {\n      direction : output;', 'pin("seg_data[0]") {\n      direction : input;')
        refresh_manifest(self.views)
        self.assert_fails("seg_data has bits of direction output and input")

    def test_missing_file(self):
        (self.decoder / "lane_decoder.spef").unlink()
        self.assert_fails("missing lane_decoder.spef", "manifest lists lane_decoder/lane_decoder.spef, which is missing")

    def test_missing_top_lef(self):
        (self.top / "arq_link.lef").unlink()
        refresh_manifest(self.views)
        self.assert_fails("arq_link: missing arq_link.lef")

    def test_missing_flat_timing(self):
        refresh_manifest(self.views, flat=False)
        self.assert_fails("manifest has no flat timing reports")

    def test_missing_budget_table(self):
        (self.views / "flat" / "budget_table.rst").unlink()
        refresh_manifest(self.views)
        self.assert_fails("manifest has no budget table")

    def test_missing_top_liberty(self):
        (self.top / "arq_link_typical.lib").unlink()
        refresh_manifest(self.views)
        self.assert_fails("arq_link: missing arq_link_typical.lib")

    def test_top_liberty_direction(self):
        edit(self.top / "arq_link_fast.lib",
             'pin("egr_tvalid") {\n      direction : output;', 'pin("egr_tvalid") {\n      direction : input;')
        refresh_manifest(self.views)
        self.assert_fails("arq_link_fast.lib pin egr_tvalid is input, the netlist's output")

    def test_netlist_width(self):
        edit(self.top / "arq_link.v", "input [3:0] dsp_rx0_data;", "input [4:0] dsp_rx0_data;")
        refresh_manifest(self.views)
        self.assert_fails("arq_link.lef pin dsp_rx0_data is 4 bits, the netlist's 5")

    def test_physical_cell_in_logical_netlist(self):
        edit(self.decoder / "lane_decoder.v", "endmodule", " FILLER_ASAP7_75t_L FILLER_0 ();\nendmodule")
        refresh_manifest(self.views)
        self.assert_fails("lane_decoder.v holds physical cells (FILLER_ASAP7_75t_L)")

    def test_physical_netlist_without_supply(self):
        edit(self.top / "arq_link_physical.v", " inout VDD;\n", "")
        edit(self.top / "arq_link_physical.v", ",\n    VDD);", ");")
        refresh_manifest(self.views)
        self.assert_fails("arq_link_physical.v has no supply port VDD")

    def test_liberty_bus_type(self):
        edit(self.decoder / "lane_decoder_slow.lib", "bit_width : 4;", "bit_width : 5;")
        refresh_manifest(self.views)
        self.assert_fails("bus rx_data is of type rx_data (5 bits) with 4 bit pins")

    def test_sdc_mode_and_ports(self):
        edit(self.top / "arq_link_shift.sdc", "set_case_analysis 1", "set_case_analysis 0")
        edit(self.decoder / "lane_decoder_func.sdc", "[get_ports {seg_valid}]", "[get_ports {seg_ready}]")
        refresh_manifest(self.views)
        self.assert_fails("arq_link_shift.sdc does not hold scan_en at 1",
                          "lane_decoder_func.sdc names port seg_ready, which the netlist has not")

    def test_manifest(self):
        (self.decoder / "extra.txt").write_text("not a view\n")
        with open(self.top / "arq_link.spef", "a") as file:
            file.write("*NAME_MAP\n")
        self.assert_fails("lane_decoder/extra.txt is not in the manifest", "arq_link/arq_link.spef has")

    def test_manifest_hash(self):
        edit(self.decoder / "lane_decoder.v", "ready_reg", "ready_rag")
        code, output = self.check()
        self.assertEqual(code, 0, output)
        self.assert_fails("lane_decoder/lane_decoder.v differs from its sha256", extra=("--hashes",))


class CollectViews(unittest.TestCase):

    def setUp(self):
        self.build = Path(tempfile.mkdtemp(prefix="build-"))
        folder = self.build / "lane_decoder"
        (folder / "handoff").mkdir(parents=True)
        for name in ("6_final.def", "6_final.gds", "6_final.v", "6_final.spef"):
            (folder / name).write_text(name)
        for name in ("lane_decoder.lef", *(f"lane_decoder_{corner}.lib" for corner in handoff.CORNERS)):
            (folder / "handoff" / name).write_text(name)
        (folder / ".6_final.sha").write_text("1234  -\n")
        self.database = folder / "6_final.odb"
        self.database.write_text("database")
        past = time.time() - 100
        os.utime(self.database, (past, past))
        os.utime(folder / "6_final.def", (past, past))

    def tearDown(self):
        shutil.rmtree(self.build)

    def test_sources_with_their_stages(self):
        database, files = handoff.sources(self.build, "lane_decoder", {"lane_decoder": "6_final"})
        self.assertEqual(database, self.database)
        kinds = {kind: made_by for _, _, kind, made_by in files}
        self.assertEqual(sorted(kinds), ["gds", "lef", "liberty_fast", "liberty_slow", "liberty_typical",
                                         "netlist", "spef"])
        self.assertEqual(kinds["netlist"]["inputs_sha256"], "1234")
        self.assertEqual(kinds["gds"]["stage"], "6_final.gds")

    def test_stale_view(self):
        now = time.time()
        os.utime(self.database, (now + 100, now + 100))
        with self.assertRaisesRegex(handoff.Stale, "make handoff-lane_decoder"):
            handoff.sources(self.build, "lane_decoder", {"lane_decoder": "6_final"})

    def test_missing_view(self):
        (self.build / "lane_decoder" / "handoff" / "lane_decoder_typical.lib").unlink()
        with self.assertRaisesRegex(handoff.Stale, "missing .*lane_decoder_typical.lib"):
            handoff.sources(self.build, "lane_decoder", {"lane_decoder": "6_final"})


if __name__ == "__main__":
    unittest.main()
