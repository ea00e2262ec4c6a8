// Reorder prediction of a link that keeps its place
#include "timing_support.h"

struct Listed {
  double hold = 0;
  double setup = 0;
};

// Flop links in the reorder report's hold paths, keyed by "from to"
static std::map<std::string, Listed> hold_paths(const std::string& report) {
  std::map<std::string, Listed> listed;
  for (const std::string& line : cli::split_lines(cli::report_section(report, "Hold paths left"))) {
    std::vector<std::string> row = cli::fields(line);
    if (row.size() < 7 || row[0].find_first_not_of("0123456789") != std::string::npos) continue;
    listed[row[3] + " " + row[4]] = {std::stod(row[5]), std::stod(row[6])};
  }
  return listed;
}

int main() {
  return check::run("cli_reorder_link_load", [] {
    std::string work = cli::work_dir("cli_reorder_link_load");
    std::string home = cli::flow_home();
    std::string scandef = cli::prepare_case("stitched.def", work);
    std::string setup = work + "/listing.setup";
    std::string setup_text = cli::read_text(cli::prepare_case("clutha.setup", work));
    // list every flop link in the report
    cli::write_text(setup, cli::replace_line(setup_text, "hold_margin ", "hold_margin 100"));
    std::vector<cli::DefChain> segments;
    std::string error;
    CHECK_MSG(cli::parse_scandef(cli::read_text(scandef), segments, error), "stitched.def: " << error);

    // Move the receiver of the two-flop segment 150 um away; both are segment ends, so the link keeps its place
    cli::View view = cli::load_view(cli::prepare_case("stitched.view", work));
    const std::string launcher = "u_a.r0_reg", receiver = "u_a.r1_reg";
    CHECK_MSG(view.insts.count(launcher) && view.insts.count(receiver), "stitched.view lacks the flops");
    cli::Inst& moved = view.insts[receiver];
    const cli::Inst& from = view.insts[launcher];
    int64_t from_x = (from.x0 + from.x1) / 2, from_y = (from.y0 + from.y1) / 2;
    int64_t row_y0 = 62920, width = moved.x1 - moved.x0, height = moved.y1 - moved.y0;
    int64_t to_y = row_y0 + height / 2, to_x = from_x + 150000 - (to_y - from_y);
    moved.x0 = to_x - width / 2;
    moved.x1 = moved.x0 + width;
    moved.y0 = row_y0;
    moved.y1 = row_y0 + height;
    int64_t link_dbu = std::llabs(to_x - from_x) + std::llabs(to_y - from_y);
    std::cout << "   " << receiver << " centred at (" << to_x << ", " << to_y << "), " << link_dbu << " DBU from " << launcher << std::endl;
    CHECK_EQ(link_dbu, int64_t(150000));
    std::string design = work + "/moved.view";
    cli::write_text(design, cli::write_view(view));

    // Timing view with equal early and late arrivals, so no link earns common-path credit. The launcher's exported
    // clock-to-output carries its present load, the 150 um link included.
    std::map<std::string, double> fast_at, slow_at;
    std::vector<std::string> lines = {"clutha-timing 1", "corner fast fast", "corner slow slow",
                                      "liberty fast " + home + "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
                                      "liberty slow " + home + "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                                      "clock test_clk tclk 20.0"};
    std::vector<timing::TreeNode> nodes = timing::clock_tree(view, "tclk");
    for (const timing::TreeNode& node : nodes) lines.push_back("tnode " + node.pin + " " + node.parent);
    for (const timing::TreeNode& node : nodes) {
      double late = node.inst == receiver ? 0.10 : 0.0;
      fast_at[node.pin] = 0.05 * node.depth + late;
      slow_at[node.pin] = 0.09 * node.depth + 1.6 * late;
      std::string fast = timing::number(fast_at[node.pin]), slow = timing::number(slow_at[node.pin]);
      lines.push_back("arrival fast " + node.pin + " " + fast + " " + fast + " " + fast + " " + fast);
      lines.push_back("arrival slow " + node.pin + " " + slow + " " + slow + " " + slow + " " + slow);
    }
    std::set<std::string> elements;
    for (const cli::DefChain& segment : segments) {
      if (segment.segment > 0) elements.insert(segment.start_inst);
      for (const cli::ScanElement& element : segment.ordered) elements.insert(element.inst);
    }
    const double clk_to_q_min = 0.30, clk_to_q_max = 0.80, hold_fast = 0.02, setup_slow = 0.15;
    for (const std::string& inst : elements) {
      lines.push_back("element fast " + inst + " " + (inst == launcher ? timing::number(clk_to_q_min) : "0.1200") + " 0.3600 0.0800 " +
                      timing::number(hold_fast));
      lines.push_back("element slow " + inst + " 0.2500 " + (inst == launcher ? timing::number(clk_to_q_max) : "0.3500") + " " +
                      timing::number(setup_slow) + " 0.0300");
    }
    const double u_setup = 0.04, u_hold = 0.01;
    lines.insert(lines.end(), {"wire fast 0.1200 0.1700", "wire slow 0.1500 0.1900",
                               "uncertainty fast " + timing::number(u_setup) + " " + timing::number(u_hold),
                               "uncertainty slow " + timing::number(u_setup) + " " + timing::number(u_hold)});
    std::string timing_path = work + "/moved.timing";
    cli::write_text(timing_path, cli::join_lines(lines));

    const std::string launch_clock = launcher + "/CLK", capture_clock = receiver + "/CLK";
    CHECK_MSG(fast_at.count(launch_clock) && fast_at.count(capture_clock), "the clock pins are not on the tree");
    double expected_hold = fast_at[launch_clock] + clk_to_q_min - fast_at[capture_clock] - hold_fast - u_hold;
    double expected_setup = 20.0 + slow_at[capture_clock] - slow_at[launch_clock] - clk_to_q_max - setup_slow - u_setup;

    check::section("reorder");
    std::string out = work + "/reorder";
    cli::Result result = cli::run({"reorder", "--design", design, "--setup", setup, "--scandef", scandef, "--timing", timing_path,
                                   "--out", out},
                                  work, "reorder");
    CHECK_EQ(result.status, 0);
    if (result.status != 0) std::cout << result.all() << std::endl;
    std::string report = cli::read_text(out + "/reorder.rpt");
    std::string summary = cli::read_text(out + "/summary.json");
    CHECK_EQ(cli::summary_value(summary, "links_changed"), std::string("0"));
    for (const std::string& line : cli::split_lines(cli::report_section(report, "Summary")))
      if (cli::contains(line, "wire delay")) std::cout << "  " << line << std::endl;

    check::section("the unchanged link is predicted on its exported clock-to-output");
    std::map<std::string, Listed> listed = hold_paths(report);
    std::string key = launcher + " " + receiver;
    CHECK_MSG(listed.count(key), key << " is not listed under a 100 ns margin");
    if (listed.count(key)) {
      const Listed& link = listed[key];
      std::cout << "   hold " << link.hold << " ns, expected " << timing::number(expected_hold) << " ns ("
                << timing::number(1000 * (link.hold - expected_hold)) << " ps optimistic)" << std::endl;
      std::cout << "   setup " << link.setup << " ns, expected " << timing::number(expected_setup) << " ns ("
                << timing::number(1000 * (expected_setup - link.setup)) << " ps pessimistic)" << std::endl;
      CHECK_NEAR(link.hold, expected_hold, 0.005);
      CHECK_NEAR(link.setup, expected_setup, 0.005);
    }
  });
}
