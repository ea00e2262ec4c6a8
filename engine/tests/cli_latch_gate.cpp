// Lockup latch on a launcher behind a dont-touch clock gate
#include "domain_support.h"

using domains::Block;

// Two domains, each behind its mux and a dont-touch gate held open by scan enable
static Block gated(const std::string& flags) {
  Block block("dt_gate");
  block.port("clk_a", "input", "clk_a");
  block.port("clk_b", "input", "clk_b");
  for (const auto& [domain, count] : std::vector<std::pair<std::string, int>>{{"a", 6}, {"b", 4}}) {
    block.clock_mux("u_clock_mux_" + domain + ".u_mux", "clk_" + domain, "test_clk", "clk_" + domain + "_muxed");
    block.inst("u_" + domain + ".u_cg", "sg13g2_slgcp_1",
               {{"CLK", "clk_" + domain + "_muxed"}, {"GATE", "zero"}, {"SCE", "scan_enable"}, {"GCLK", "clk_" + domain + "_gated"}},
               flags);
    for (int i = 0; i < count; ++i) block.scan_flop("u_" + domain + ".r_reg_" + std::to_string(i), "clk_" + domain + "_gated");
  }
  return block;
}

// Launcher of the latch: the last flop of the segment that stops at its D pin
static std::string launcher_of(const domains::Run& run, const std::string& latch) {
  for (const cli::DefChain& segment : run.segments)
    if (segment.stop_inst == latch && !segment.ordered.empty()) return segment.ordered.back().inst;
  CHECK_MSG(false, "no SCANDEF segment stops at " << latch);
  return "";
}

int main() {
  return check::run("cli_latch_gate", [] {
    std::string work = cli::work_dir("cli_latch_gate");

    check::section("control: gates without the flag");
    domains::Run control = domains::stitch_case(gated("-"), work, "control");
    domains::check_stitch(control, {{"clk_a_rise", 6}, {"clk_b_rise", 4}}, 1);
    auto [control_latch, control_gate] = domains::only_latch(control);
    std::string control_launcher = launcher_of(control, control_latch);
    if (!control_launcher.empty())
      CHECK_EQ(control_gate, control.start.net_of(control_launcher, "CLK"));

    check::section("dont-touch gates");
    domains::Run flagged = domains::stitch_case(gated("dont_touch"), work, "dont_touch");
    domains::check_stitch(flagged, {{"clk_a_rise", 6}, {"clk_b_rise", 4}}, 1);
    auto [latch, gate] = domains::only_latch(flagged);
    std::string launcher = latch.empty() ? "" : launcher_of(flagged, latch);
    if (!launcher.empty()) {
      // The first net above the gate with the launcher's parity is the mux output
      std::string domain = launcher.substr(2, 1);
      std::cout << "   " << latch << " launched by " << launcher << ", gated from " << gate << std::endl;
      CHECK_EQ(gate, "clk_" + domain + "_muxed");
      CHECK_EQ(flagged.stitched.master_of(latch), std::string("sg13g2_dllrq_1"));
    }
    for (const char* net : {"clk_a_gated", "clk_b_gated"})
      for (const std::string& record : cli::records_touching(flagged.start, flagged.changes, net))
        CHECK_MSG(false, "touches " << net << ": " << record);
    if (flagged.stitch.status == 0)
      cli::check_scan_pins_only(flagged.start, flagged.stitched,
                                {"u_a.r_reg_0", "u_a.r_reg_1", "u_a.r_reg_2", "u_a.r_reg_3", "u_a.r_reg_4", "u_a.r_reg_5",
                                 "u_b.r_reg_0", "u_b.r_reg_1", "u_b.r_reg_2", "u_b.r_reg_3"},
                                {});

    // The gate above the protected net must still come from the launcher's own root and phase
    check::section("latch gated from the other domain");
    if (!latch.empty()) {
      std::string other = gate == "clk_a_muxed" ? "clk_b_muxed" : "clk_a_muxed";
      domains::Traced moved = domains::trace(flagged, domains::regated(flagged, latch, other), "trace_regated");
      CHECK_EQ(moved.result.status, 1);
      std::string reason = domains::break_reason(moved.report);
      std::cout << "   " << reason << std::endl;
      CHECK_MSG(cli::contains(reason, "is gated from"), "break with the gate on " << other << ": " << reason);
    }
  });
}
