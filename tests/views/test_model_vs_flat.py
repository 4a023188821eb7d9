# ==========================================================================
# test_model_vs_flat.py
# Unit tests of the model against flat timing check
# ==========================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))

import model_vs_flat as check

HEADER = """module procyon_tile (clk,
    s_axis_tdata,
    s_axis_tready,
    scan_out);
 input clk;
 input [127:0] s_axis_tdata;
 output s_axis_tready;
 output [15:0] scan_out;

 wire _000_;
 BUFx2_ASAP7_75t_L input1 (.A(clk), .Y(_000_));
endmodule
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def slacks(**ports):
    return {name: ("input", setup, hold) for name, (setup, hold) in ports.items()}


PERIODS = {"func": 888.0, "shift": 4000.0}


def header(side, mode, period=None):
    """Header words of a flat or model slack file, at the mode's period unless given."""
    first = ["reference", "a/CLK"] if side == "flat" else ["model", "procyon_tile_SS.lib"]
    timed = PERIODS[mode] if period is None else period
    return first + ["late", "282.7", "early", "245.5", "period", f"{timed:.3f}"]


# --------------------------------------------------------------------------
# One-instance top
# --------------------------------------------------------------------------


def test_ports_stop_at_the_first_line_after_the_declarations(tmp_path):
    ports = check.netlist_ports(write(tmp_path, "tile.v", HEADER))
    assert ports == [("input", "clk", None), ("input", "s_axis_tdata", (127, 0)),
                     ("output", "s_axis_tready", None), ("output", "scan_out", (15, 0))]


def test_wrapper_connects_every_port_by_name(tmp_path):
    text = check.wrapper(check.netlist_ports(write(tmp_path, "tile.v", HEADER)))
    assert "module procyon_tile_top (clk, s_axis_tdata, s_axis_tready, scan_out);" in text
    assert "  input [127:0] s_axis_tdata;" in text
    assert "  output [15:0] scan_out;" in text
    assert ".s_axis_tdata(s_axis_tdata)" in text
    assert text.count("procyon_tile tile (") == 1


def test_netlist_without_ports_fails(tmp_path, capsys):
    with pytest.raises(SystemExit):
        check.netlist_ports(write(tmp_path, "empty.v", "module empty;\nendmodule\n"))
    assert "MODEL CHECK FAIL" in capsys.readouterr().out


# --------------------------------------------------------------------------
# Flow SDC and period of each mode
# --------------------------------------------------------------------------


def test_each_mode_takes_its_own_sdc_and_period():
    settings = check.mode_settings(["func", "shift"],
                                   ["shift=constraints/procyon_tile_shift.sdc", "func=grade/procyon_tile_func.sdc"],
                                   ["func=888", "shift=4000"])
    assert settings == {"func": ("grade/procyon_tile_func.sdc", 888.0),
                        "shift": ("constraints/procyon_tile_shift.sdc", 4000.0)}


@pytest.mark.parametrize("sdcs, periods", [
    (["func=a.sdc"], []),
    ([], ["func=941"]),
    (["func=a.sdc", "func=b.sdc"], ["func=941"]),
    (["shift=a.sdc"], ["shift=4000"]),
    (["func=a.sdc"], ["func=0"]),
    (["func=a.sdc"], ["func=0.941ns"]),
])
def test_mode_without_one_sdc_and_one_period_fails(sdcs, periods, capsys):
    with pytest.raises(SystemExit):
        check.mode_settings(["func"], sdcs, periods)
    assert "MODEL CHECK FAIL" in capsys.readouterr().out


# --------------------------------------------------------------------------
# Slack files
# --------------------------------------------------------------------------


def test_slack_file_keeps_header_and_untimed_checks(tmp_path):
    path = write(tmp_path, "flat.txt",
                 "reference a/CLK late 282.700 early 245.500 period 888.000\n"
                 "rst_n input 120.500 40.250\n"
                 "scan_en input - -\n")
    header, ports = check.read_slacks(path)
    assert header[1] == "a/CLK" and float(header[3]) == 282.7
    assert check.header_period(header) == 888.0
    assert ports["rst_n"] == ("input", 120.5, 40.25)
    assert ports["scan_en"] == ("input", None, None)


def test_header_without_a_period_gives_none():
    assert check.header_period(["reference", "a/CLK", "late", "282.700", "early", "245.500"]) is None
    assert check.header_period(header("flat", "func")[:7] + ["-"]) is None


# --------------------------------------------------------------------------
# Comparison and verdict
# --------------------------------------------------------------------------


def test_difference_is_model_minus_flat():
    rows, flat_only, model_only = check.compare(slacks(a=(100.0, 50.0)), slacks(a=(102.0, 47.0)))
    assert rows == [("a", "input", "setup", 100.0, 102.0, 2.0), ("a", "input", "hold", 50.0, 47.0, -3.0)]
    assert flat_only == [] and model_only == []


def test_checks_timed_on_one_side_only_are_listed():
    rows, flat_only, model_only = check.compare(slacks(a=(100.0, None), b=(None, None)),
                                                slacks(a=(100.0, 20.0), c=(5.0, 6.0)))
    assert [row[:3] for row in rows] == [("a", "input", "setup")]
    assert flat_only == []
    assert model_only == ["a hold", "c setup", "c hold"]


def test_within_the_limits_passes():
    rows = [("a", "input", "setup", 100.0, 100.0 + check.OPTIMISTIC_PS, check.OPTIMISTIC_PS),
            ("b", "output", "hold", 50.0, 50.0 - check.PESSIMISTIC_PS, -check.PESSIMISTIC_PS)]
    assert check.judge("func SS", rows, []) == []


def test_optimistic_model_fails():
    difference = check.OPTIMISTIC_PS + 0.1
    failures = check.judge("shift FF", [("m_axis_tvalid", "output", "hold", 10.0, 10.0 + difference, difference)], [])
    assert len(failures) == 1 and failures[0].startswith("shift FF hold m_axis_tvalid") and "optimistic by" in failures[0]


def test_pessimistic_model_beyond_the_limit_fails():
    difference = -(check.PESSIMISTIC_PS + 0.1)
    failures = check.judge("func SS", [("rst_n", "input", "setup", 10.0, 10.0 + difference, difference)], [])
    assert len(failures) == 1 and "pessimistic by" in failures[0]


def test_scan_en_in_shift_mode_is_held_to_the_optimistic_limit_alone():
    rows = [("scan_en", "input", "hold", 182.2, -49.9, -232.1)]
    assert check.judge("shift SS", rows, [], check.UNBOUNDED_PESSIMISM["shift"]) == []
    assert len(check.judge("func SS", rows, [], check.UNBOUNDED_PESSIMISM.get("func", ()))) == 1
    rows = [("scan_en", "input", "hold", 182.2, 190.0, 7.8)]
    failures = check.judge("shift SS", rows, [], check.UNBOUNDED_PESSIMISM["shift"])
    assert len(failures) == 1 and "optimistic by 7.8" in failures[0]


def test_optimistic_failures_come_first():
    rows = [("a", "input", "setup", 100.0, 80.0, -20.0), ("b", "output", "hold", 10.0, 17.0, 7.0)]
    failures = check.judge("func FF", rows, ["c setup"])
    assert "optimistic by 7.0" in failures[0]
    assert "not in the model" in failures[1]
    assert "pessimistic by 20.0" in failures[2]


def test_check_missing_from_the_model_fails():
    failures = check.judge("shift SS", [], ["s_axis_tvalid setup"])
    assert failures == ["shift SS s_axis_tvalid setup: timed flat, not in the model"]


def test_report_ends_in_the_verdict():
    flat = (header("flat", "func"), slacks(a=(100.0, 50.0)))
    good = (header("model", "func"), slacks(a=(100.5, 49.5)))
    text, failures = check.report({("func", "SS"): (flat, good)}, PERIODS)
    assert failures == [] and text.rstrip().endswith("MODEL CHECK PASS")
    flat_shift = (header("flat", "shift"), flat[1])
    bad = (header("model", "shift"), slacks(a=(120.0, 50.0)))
    text, failures = check.report({("func", "SS"): (flat, good), ("shift", "SS"): (flat_shift, bad)}, PERIODS)
    assert failures == ["shift SS setup a: model 120.0 ps, flat 100.0 ps, optimistic by 20.0"]
    assert text.rstrip().endswith("MODEL CHECK FAIL")


def test_report_gives_figures_per_mode_and_corner():
    results = {(mode, corner): ((header("flat", mode), slacks(a=(100.0, 50.0))),
                                (header("model", mode), slacks(a=(99.0, 48.0))))
               for mode in ("func", "shift") for corner in ("SS", "FF")}
    text, _ = check.report(results, PERIODS)
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            assert f"Mode {mode}, corner {corner}:" in text
            assert any(line.split()[:4] == [mode, corner, "input", "hold"] for line in text.splitlines())
    assert "Clock periods: func 888 ps, shift 4000 ps." in text
    assert "Mode func, corner SS: procyon_tile_SS.lib against the flat tile at 888 ps," in text


def test_flat_run_at_another_period_fails():
    flat = (header("flat", "func", period=941.0), slacks(a=(100.0, 50.0)))
    model = (header("model", "func"), slacks(a=(100.0, 50.0)))
    text, failures = check.report({("func", "SS"): (flat, model)}, PERIODS)
    assert failures == ["func SS: the flat run clocks clk at 941 ps, not at 888 ps"]
    assert "FAIL: func SS: the flat run clocks clk at 941 ps, not at 888 ps" in text.splitlines()
    assert text.rstrip().endswith("MODEL CHECK FAIL")


def test_model_run_without_a_period_fails():
    flat = (header("flat", "shift"), slacks(a=(100.0, 50.0)))
    model = (header("model", "shift")[:6], slacks(a=(100.0, 50.0)))
    _, failures = check.report({("shift", "FF"): (flat, model)}, PERIODS)
    assert failures == ["shift FF: the model run gives no clock period"]


def test_failures_are_listed_for_every_mode_and_corner():
    results = {(mode, "FF"): ((header("flat", mode), slacks(**{f"p{n}": (100.0, 50.0) for n in range(20)})),
                              (header("model", mode), slacks(**{f"p{n}": (100.0, 60.0) for n in range(20)})))
               for mode in ("func", "shift")}
    text, failures = check.report(results, PERIODS)
    assert len(failures) == 40
    lines = text.splitlines()
    for mode in ("func", "shift"):
        assert sum(line.startswith(f"FAIL: {mode} FF hold") for line in lines) == check.SHOWN
        assert f"FAIL: {mode} FF ... {20 - check.SHOWN} more" in lines
