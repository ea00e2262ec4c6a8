// Test-clock muxes found from the functional-mode constants
#include "domain_support.h"

using domains::Block;

// Two functional clocks, each behind a mux made of an AOI22 and an inverter
static Block gate_mux() {
  Block block("gate_mux");
  block.port("clk_a", "input", "clk_a");
  block.port("clk_b", "input", "clk_b");
  block.inst("u_tm_inv", "sg13g2_inv_1", {{"A", "test_mode"}, {"Y", "test_mode_n"}});
  for (const auto& [domain, count] : std::vector<std::pair<std::string, int>>{{"a", 6}, {"b", 4}}) {
    block.inst("u_clock_mux_" + domain + ".u_aoi", "sg13g2_a22oi_1",
               {{"A1", "test_clk"}, {"A2", "test_mode"}, {"B1", "clk_" + domain}, {"B2", "test_mode_n"}, {"Y", "clk_" + domain + "_n"}});
    block.inst("u_clock_mux_" + domain + ".u_inv", "sg13g2_inv_1", {{"A", "clk_" + domain + "_n"}, {"Y", "clk_" + domain + "_muxed"}});
    for (int i = 0; i < count; ++i) block.scan_flop("u_" + domain + ".r_reg_" + std::to_string(i), "clk_" + domain + "_muxed");
  }
  return block;
}

// Two clocks behind ordinary muxes
static Block two_muxes() {
  Block block("two_muxes");
  block.port("clk_a", "input", "clk_a");
  block.port("clk_b", "input", "clk_b");
  block.clock_mux("u_clock_mux_a", "clk_a", "test_clk", "clk_a_muxed");
  block.clock_mux("u_clock_mux_b", "clk_b", "test_clk", "clk_b_muxed");
  for (int i = 0; i < 6; ++i) block.scan_flop("u_a.r_reg_" + std::to_string(i), "clk_a_muxed");
  for (int i = 0; i < 4; ++i) block.scan_flop("u_b.r_reg_" + std::to_string(i), "clk_b_muxed");
  return block;
}

int main() {
  return check::run("cli_gate_mux", [] {
    std::string work = cli::work_dir("cli_gate_mux");

    check::section("AOI22 and inverter as the test-clock mux");
    domains::Run gates = domains::stitch_case(gate_mux(), work, "gate_mux");
    domains::check_stitch(gates, {{"clk_a_rise", 6}, {"clk_b_rise", 4}}, 1);
    domains::check_partition_members(gates, "u_a.", "clk_a_rise");
    auto [latch, gate] = domains::only_latch(gates);
    if (!latch.empty()) {
      CHECK_EQ(gates.stitched.master_of(latch), std::string("sg13g2_dllrq_1"));
      domains::Traced broken = domains::trace(gates, domains::without_latch(gates, latch), "trace_no_latch");
      CHECK_EQ(broken.result.status, 1);
      std::string reason = domains::break_reason(broken.report);
      std::cout << "   " << reason << std::endl;
      CHECK_MSG(cli::contains(reason, "missing lockup latch"), "break without " << latch << ": " << reason);
    }

    // A mux whose select is tied takes the same input in both modes, so the root lies beyond it
    check::section("tie-strapped mux in front of the flops");
    Block strapped = two_muxes();
    strapped.replace("u_clock_mux_a", "sg13g2_mux2_2", {{"A0", "clk_a"}, {"A1", "test_clk"}, {"S", "test_mode"}, {"X", "clk_a_root"}});
    strapped.inst("u_a.u_strap", "sg13g2_mux2_2", {{"A0", "clk_a_root"}, {"A1", "clk_b"}, {"S", "zero"}, {"X", "clk_a_muxed"}});
    domains::Run tied = domains::stitch_case(strapped, work, "strapped");
    domains::check_stitch(tied, {{"clk_a_rise", 6}, {"clk_b_rise", 4}}, 1);

    // The set pin is tied inactive, so the flop still resets to 0
    check::section("AOI22 mux with test mode from a flop whose set is tied off");
    Block tied_set = gate_mux();
    tied_set.replace("u_test_ctrl.update_test_mode_reg", "sg13g2_sdfbbp_1",
                     {{"CLK", "tcr_clk"}, {"D", "zero"}, {"RESET_B", "tcr_rst_n"}, {"SET_B", "one"}, {"SCD", "zero"},
                      {"SCE", "zero"}, {"Q", "test_mode"}, {"Q_N", "test_mode_q_n"}});
    domains::Run set_off = domains::stitch_case(tied_set, work, "set_tied_off");
    domains::check_stitch(set_off, {{"clk_a_rise", 6}, {"clk_b_rise", 4}}, 1);

    // A register flop with set and reset both free has no known functional value, so flipping a held select decides
    check::section("test mode from a flop without a known reset value");
    Block unknown = two_muxes();
    unknown.port("tcr_set_n", "input", "tcr_set_n");
    unknown.replace("u_test_ctrl.update_test_mode_reg", "sg13g2_sdfbbp_1",
                    {{"CLK", "tcr_clk"}, {"D", "zero"}, {"RESET_B", "tcr_rst_n"}, {"SET_B", "tcr_set_n"}, {"SCD", "zero"},
                     {"SCE", "zero"}, {"Q", "test_mode"}, {"Q_N", "test_mode_q_n"}});
    domains::Run fallback = domains::stitch_case(unknown, work, "unknown_reset");
    domains::check_stitch(fallback, {{"clk_a_rise", 6}, {"clk_b_rise", 4}}, 1);
  });
}
