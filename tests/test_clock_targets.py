import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import clock_targets  # noqa: E402

PACK_LOG = """Info: constraining clock net 'rx_clk' to 300.00 MHz
Info: constraining clock net 'ref_clk' to 100.00 MHz
Info:     Derived frequency constraint of 90.0 MHz for net engine_clk
Info:     Derived frequency constraint of 50.0 MHz for net reg_clk
Info:     Derived frequency constraint of 300.0 MHz for net u_rx_link.rx_edge_clk
Info:     Derived frequency constraint of 300.0 MHz for net tx_edge_clk
Info:     Derived frequency constraint of 150.0 MHz for net u_rx_link.rx_word_clk
Info:     Derived frequency constraint of 150.0 MHz for net core_clk
"""

TIMED = """Info: Max frequency for clock '$glbnet$u_rx_link.rx_word_clk': 211.37 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock            '$glbnet$engine_clk': 110.83 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock               '$glbnet$reg_clk': 100.25 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clk': 158.88 MHz (PASS at 150.01 MHz)
"""


def test_pack_log_meets_targets():
    assert clock_targets.errors(PACK_LOG, timed=False) == []


def test_routed_log_meets_targets():
    assert clock_targets.errors(PACK_LOG + TIMED) == []


def test_changed_pll_divider_fails():
    log = PACK_LOG.replace("50.0 MHz for net reg_clk", "60.0 MHz for net reg_clk")
    faults = clock_targets.errors(log, timed=False)
    assert len(faults) == 1 and "reg_clk" in faults[0]


def test_missing_clock_fails():
    log = PACK_LOG.replace("Info:     Derived frequency constraint of 150.0 MHz for net core_clk\n", "")
    assert any("core_clk" in fault for fault in clock_targets.errors(log, timed=False))


def test_missing_timing_result_fails():
    log = PACK_LOG + TIMED.replace("'$glbnet$engine_clk'", "'$glbnet$other_clk'")
    assert any("engine_clk" in fault and "timing result" in fault for fault in clock_targets.errors(log))


def test_timed_at_other_frequency_fails():
    log = PACK_LOG + TIMED.replace("PASS at 90.00 MHz", "PASS at 75.00 MHz")
    assert any("engine_clk" in fault for fault in clock_targets.errors(log))
