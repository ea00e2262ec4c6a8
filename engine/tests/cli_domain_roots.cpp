// Domain roots of divided clocks
#include "domain_support.h"

using domains::Block;

// Parse clock behind its mux, and a class clock divided from it by a clock gate behind a mux of its own.
// The gate's clock and the class mux's test input vary with the wiring.
static Block divided(const std::string& wiring) {
  Block block("div_" + wiring);
  block.port("clk", "input", "clk");
  block.clock_mux("u_clock_mux_parse.u_mux", "clk", "test_clk", "clk_parse");
  std::string gate_clock = wiring == "gate_on_port" ? "clk" : "clk_parse";
  block.inst("u_div_cg", "sg13g2_slgcp_1", {{"CLK", gate_clock}, {"GATE", "div_en_reg_q"}, {"SCE", "zero"}, {"GCLK", "clk_div"}});
  block.clock_mux("u_clock_mux_class.u_mux", "clk_div", wiring == "cascade" ? "clk_parse" : "test_clk", "clk_class");
  block.inst("u_div_inv", "sg13g2_inv_1", {{"A", "div_en_reg_q"}, {"Y", "div_en_n"}});
  block.scan_flop("div_en_reg", "clk_parse", "div_en_n");
  for (int i = 0; i < 5; ++i) block.scan_flop("u_parser.p_reg_" + std::to_string(i), "clk_parse");
  for (int i = 0; i < 4; ++i) block.scan_flop("u_classifier.c_reg_" + std::to_string(i), "clk_class");
  return block;
}

// Two gate dividers of one master, each behind its own mux
static Block two_dividers() {
  Block block("two_dividers");
  block.port("clk", "input", "clk");
  block.clock_mux("u_clock_mux_core.u_mux", "clk", "test_clk", "clk_core");
  block.inst("u_div2_cg", "sg13g2_slgcp_1", {{"CLK", "clk_core"}, {"GATE", "en2_reg_q"}, {"SCE", "zero"}, {"GCLK", "clk_div2"}});
  block.inst("u_div4_cg", "sg13g2_slgcp_1", {{"CLK", "clk_core"}, {"GATE", "en4_reg_q"}, {"SCE", "zero"}, {"GCLK", "clk_div4"}});
  block.clock_mux("u_clock_mux_half.u_mux", "clk_div2", "test_clk", "clk_half");
  block.clock_mux("u_clock_mux_quarter.u_mux", "clk_div4", "test_clk", "clk_quarter");
  block.scan_flop("en2_reg", "clk_core");
  block.scan_flop("en4_reg", "clk_core");
  for (int i = 0; i < 4; ++i) block.scan_flop("u_core.k_reg_" + std::to_string(i), "clk_core");
  for (int i = 0; i < 3; ++i) block.scan_flop("u_half.h_reg_" + std::to_string(i), "clk_half");
  for (int i = 0; i < 3; ++i) block.scan_flop("u_quarter.q_reg_" + std::to_string(i), "clk_quarter");
  return block;
}

// Deleting the latch must break the trace at the crossing
static void check_latch_needed(const domains::Run& run) {
  auto [latch, gate] = domains::only_latch(run);
  if (latch.empty()) return;
  domains::Traced broken = domains::trace(run, domains::without_latch(run, latch), "trace_no_latch");
  CHECK_EQ(broken.result.status, 1);
  std::string reason = domains::break_reason(broken.report);
  std::cout << "   " << reason << std::endl;
  CHECK_MSG(cli::contains(reason, "missing lockup latch"), "break without " << latch << ": " << reason);
}

int main() {
  return check::run("cli_domain_roots", [] {
    std::string work = cli::work_dir("cli_domain_roots");

    check::section("nominal: gate behind the parse mux, class mux on the test clock");
    domains::Run nominal = domains::stitch_case(divided("nominal"), work, "nominal");
    domains::check_stitch(nominal, {{"clk_rise", 6}, {"clk_parse_rise", 4}}, 1);
    domains::check_partition_members(nominal, "u_classifier.", "clk_parse_rise");
    check_latch_needed(nominal);

    // Both functional traces end at port clk, and the one through the divider gate takes its mux's name
    check::section("gate on port: both muxes reach port clk");
    domains::Run on_port = domains::stitch_case(divided("gate_on_port"), work, "gate_on_port");
    domains::check_stitch(on_port, {{"clk_rise", 6}, {"clk_u_clock_mux_class.u_mux_rise", 4}}, 1);
    domains::check_partition_members(on_port, "u_classifier.", "clk_u_clock_mux_class.u_mux_rise");
    check_latch_needed(on_port);

    // A latch gated from the other root's tree passes neither name nor root
    check::section("gate on port: latch gated from the other mux");
    auto [latch, gate] = domains::only_latch(on_port);
    if (!latch.empty()) {
      std::string other = gate == "clk_class" ? "clk_parse" : "clk_class";
      CHECK_MSG(gate == "clk_class" || gate == "clk_parse", latch << " gated from " << gate);
      domains::Traced moved = domains::trace(on_port, domains::regated(on_port, latch, other), "trace_regated");
      CHECK_EQ(moved.result.status, 1);
      std::string reason = domains::break_reason(moved.report);
      std::cout << "   " << reason << std::endl;
      CHECK_MSG(cli::contains(reason, "is gated from"), "break with the gate on " << other << ": " << reason);
    }

    check::section("cascade: class mux takes the parse mux output in test mode");
    domains::Run cascade = domains::stitch_case(divided("cascade"), work, "cascade");
    domains::check_stitch(cascade, {{"clk_rise", 6}, {"clk_parse_rise", 4}}, 1);
    domains::check_partition_members(cascade, "u_classifier.", "clk_parse_rise");
    check_latch_needed(cascade);

    check::section("two dividers of one master");
    domains::Run dividers = domains::stitch_case(two_dividers(), work, "two_dividers");
    domains::check_stitch(dividers,
                          {{"clk_rise", 6},
                           {"clk_core_u_clock_mux_half.u_mux_rise", 3},
                           {"clk_core_u_clock_mux_quarter.u_mux_rise", 3}},
                          1);
    domains::check_partition_members(dividers, "u_half.", "clk_core_u_clock_mux_half.u_mux_rise");
    domains::check_partition_members(dividers, "u_quarter.", "clk_core_u_clock_mux_quarter.u_mux_rise");
    check_latch_needed(dividers);

    // Neither mux passes a gate to reach port clk, so neither keeps the bare name
    check::section("two muxes on one port");
    Block twins("twins");
    twins.port("clk", "input", "clk");
    twins.clock_mux("u_clock_mux_left", "clk", "test_clk", "clk_left");
    twins.clock_mux("u_clock_mux_right", "clk", "test_clk", "clk_right");
    for (int i = 0; i < 6; ++i) twins.scan_flop("u_left.r_reg_" + std::to_string(i), "clk_left");
    for (int i = 0; i < 4; ++i) twins.scan_flop("u_right.r_reg_" + std::to_string(i), "clk_right");
    domains::Run both = domains::stitch_case(twins, work, "twins");
    domains::check_stitch(both, {{"clk_u_clock_mux_left_rise", 6}, {"clk_u_clock_mux_right_rise", 4}}, 1);
    check_latch_needed(both);

    // A register output named like a suffixed name leaves two roots on one name
    check::section("names that stay equal after the suffix");
    Block clash("clash");
    clash.port("clk", "input", "clk");
    clash.clock_mux("u_m", "clk", "test_clk", "clk_m_out");
    clash.inst("u_n_cg", "sg13g2_slgcp_1", {{"CLK", "clk"}, {"GATE", "one"}, {"SCE", "zero"}, {"GCLK", "clk_n_in"}});
    clash.clock_mux("u_n", "clk_n_in", "test_clk", "clk_n_out");
    clash.inst("u_divider_reg", "sg13g2_dfrbpq_1", {{"CLK", "clk_m_out"}, {"D", "zero"}, {"RESET_B", "one"}, {"Q", "clk_u_n"}});
    clash.clock_mux("u_o", "clk_u_n", "test_clk", "clk_o_out");
    for (const char* root : {"m", "n", "o"})
      for (int i = 0; i < 2; ++i) clash.scan_flop(std::string("u_") + root + "_side.r_reg_" + std::to_string(i), std::string("clk_") + root + "_out");
    std::string folder = work + "/clash";
    cli::fs::create_directories(folder);
    cli::write_text(folder + "/design.view", clash.text(cli::flow_home()));
    cli::write_text(folder + "/clutha.setup", clash.setup());
    cli::Result refused = cli::run({"stitch", "--design", folder + "/design.view", "--setup", folder + "/clutha.setup", "--out",
                                    folder + "/stitch"},
                                   folder, "stitch");
    CHECK_EQ(refused.status, 2);
    std::cout << "   " << refused.err;
    CHECK_MSG(cli::contains(refused.err, "both take the name 'clk_u_n'"), "message: " << refused.err);
    CHECK_MSG(!cli::fs::exists(folder + "/stitch"), "a refused stitch wrote its output folder");
  });
}
