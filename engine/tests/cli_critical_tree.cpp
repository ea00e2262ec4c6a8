// Wire charged to a critical launcher's Q net
#include <cstdlib>

#include "critical_support.h"
#include "plan.h"

using critical::row;

namespace {

clutha::Element launcher_at(clutha::Point centre, const std::vector<clutha::Point>& sinks) {
  clutha::Element element;
  element.position = centre;
  element.critical = true;
  element.output_box = {centre.x, centre.y, centre.x, centre.y};
  for (const clutha::Point& p : sinks) {
    element.output_box.x0 = std::min(element.output_box.x0, p.x);
    element.output_box.y0 = std::min(element.output_box.y0, p.y);
    element.output_box.x1 = std::max(element.output_box.x1, p.x);
    element.output_box.y1 = std::max(element.output_box.y1, p.y);
  }
  element.output_tree = clutha::spanning_tree(centre, sinks);
  return element;
}

// Insert lines after the first line that starts with a prefix
std::string insert_after(const std::string& text, const std::string& prefix, const std::vector<std::string>& added) {
  std::vector<std::string> lines = cli::split_lines(text);
  std::vector<std::string> result;
  bool done = false;
  for (const std::string& line : lines) {
    result.push_back(line);
    if (!done && line.compare(0, prefix.size(), prefix) == 0) {
      result.insert(result.end(), added.begin(), added.end());
      done = true;
    }
  }
  CHECK_MSG(done, "no line starts with '" << prefix << "'");
  return cli::join_lines(result);
}

}  // namespace

int main() {
  return check::run("cli_critical_tree", [] {
    // a launcher at the centre of four sinks on the corners of a 200 um square
    check::section("distance to the tree of a 200 um square");
    std::vector<clutha::Point> corners = {{0, 0}, {200000, 0}, {0, 200000}, {200000, 200000}};
    clutha::Element square = launcher_at({100000, 100000}, corners);
    clutha::Element box_only = square;
    box_only.output_tree.clear();
    int64_t inside = clutha::added_wire(square, {50000, 150000});
    std::cout << "   receiver at (50, 150): " << inside / 1000.0 << " um from the tree, "
              << clutha::added_wire(box_only, {50000, 150000}) / 1000.0 << " um from the box" << std::endl;
    CHECK_EQ(inside, 50000);
    CHECK_EQ(clutha::added_wire(box_only, {50000, 150000}), 0);
    CHECK_EQ(clutha::added_wire(square, {200000, 200000}), 0);
    CHECK_EQ(clutha::added_wire(square, {100000, 100000}), 0);
    CHECK_EQ(clutha::added_wire(square, {260000, 100000}), 60000);
    int64_t tree_length = 0;
    for (const clutha::Wire& wire : square.output_tree)
      tree_length += std::llabs(wire.a.x - wire.b.x) + std::llabs(wire.a.y - wire.b.y);
    CHECK_EQ(tree_length, 800000);
    clutha::Element alone = launcher_at({100000, 100000}, {});
    CHECK_EQ(clutha::added_wire(alone, {130000, 60000}), 70000);

    // L on the centre of four Q sinks on a 60.48 um square, R 15.12 um inside the square from two of its wires,
    // and a Q_N sink one row above R
    check::section("stitch and reorder charge the Q net's tree");
    std::string work = cli::work_dir("cli_critical_tree");
    std::string home = cli::flow_home();
    critical::Block block;
    block.flops = {{"u_core.l_reg", 60240, row(10)}, {"u_core.r_reg", 45120, row(14)}};
    block.sinks = {{"u_core.s0", 30000, row(2), "u_core.l_reg"}, {"u_core.s1", 90480, row(2), "u_core.l_reg"},
                   {"u_core.s2", 30000, row(18), "u_core.l_reg"}, {"u_core.s3", 90480, row(18), "u_core.l_reg"}};
    block.ports = {{0, row(10), 0, row(14)}};
    std::string view = critical::design_view(block, home);
    view = insert_after(view, "master sg13g2_sdfrbpq_1 ",
                        {"master sg13g2_sdfrbp_1 CORE 18240 3780", "mterm sg13g2_sdfrbp_1 D input signal",
                         "mterm sg13g2_sdfrbp_1 SCD input signal", "mterm sg13g2_sdfrbp_1 SCE input signal",
                         "mterm sg13g2_sdfrbp_1 CLK input signal", "mterm sg13g2_sdfrbp_1 RESET_B input signal",
                         "mterm sg13g2_sdfrbp_1 Q output signal", "mterm sg13g2_sdfrbp_1 Q_N output signal"});
    CHECK(cli::contains(view, "inst u_core.l_reg sg13g2_sdfrbpq_1 "));
    view.replace(view.find("inst u_core.l_reg sg13g2_sdfrbpq_1 "), 35, "inst u_core.l_reg sg13g2_sdfrbp_1 ");
    view = insert_after(view, "inst u_core.l_reg ",
                        {"inst u_core.qn_sink sg13g2_buf_1 44160 " + std::to_string(row(15) - 1890) + " 46080 " +
                         std::to_string(row(15) + 1890) + " R0 PLACED -"});
    view += "conn u_core.l_reg Q_N u_core.l_qn\nconn u_core.qn_sink A u_core.l_qn\nconn u_core.qn_sink X u_core.qn_x\n"
            "net u_core.l_qn -\nnet u_core.qn_x -\n";
    std::string design = work + "/start.view";
    cli::write_text(design, view);
    std::string setup = work + "/one.setup";
    cli::write_text(setup, critical::setup_text(1, "critical_launchers 1\n"));
    critical::SlackCorner slow{"slow", "-0.9000", {{"u_core.l_reg", "-0.9000"}, {"u_core.r_reg", "0.5000"}, {"u_tcr.se_q_reg", "inf"}}};
    std::string slack = work + "/slack.txt";
    cli::write_text(slack, critical::slack_view({slow}));

    cli::Result stitch = cli::run({"stitch", "--design", design, "--setup", setup, "--slack", slack, "--out", work + "/stitch"},
                                  work, "stitch");
    CHECK_EQ(stitch.status, 0);
    if (stitch.status != 0) {
      std::cout << stitch.all() << std::endl;
      return;
    }
    auto orders = critical::chain_orders(critical::read_scandef(work + "/stitch/scan.def"));
    CHECK_EQ(critical::successor(orders, "u_core.l_reg"), std::string("u_core.r_reg"));
    auto rows = critical::critical_rows(cli::read_text(work + "/stitch/stitch.rpt"));
    CHECK_EQ(rows.size(), size_t(1));
    if (rows.count("u_core.l_reg") && rows["u_core.l_reg"].size() == 5) {
      std::cout << "   stitch charges " << rows["u_core.l_reg"][4] << " um" << std::endl;
      CHECK_NEAR(std::stod(rows["u_core.l_reg"][4]), 15.12, 0.05);
    } else {
      CHECK_MSG(false, "no row for u_core.l_reg");
    }
    CHECK_NEAR(critical::summary_number(cli::read_text(work + "/stitch/summary.json"), "critical_added_wire_um"), 15.12, 0.0015);

    // the reorder keeps this two-flop segment and charges the same link
    cli::View stitched = cli::load_view(design);
    if (!critical::apply_file(stitched, work + "/stitch/changes.txt", "stitch")) return;
    std::string stitched_path = work + "/stitched.view";
    cli::write_text(stitched_path, cli::write_view(stitched));
    std::string timing = work + "/stitched.timing";
    cli::write_text(timing, timing::timing_view(stitched, critical::read_scandef(work + "/stitch/scan.def"), {}, home));
    cli::Result reorder = cli::run({"reorder", "--design", stitched_path, "--setup", setup, "--scandef", work + "/stitch/scan.def",
                                    "--timing", timing, "--slack", slack, "--out", work + "/reorder"},
                                   work, "reorder");
    CHECK_EQ(reorder.status, 0);
    if (reorder.status != 0) std::cout << reorder.all() << std::endl;
    std::string summary = cli::read_text(work + "/reorder/summary.json");
    CHECK_NEAR(critical::summary_number(summary, "critical_added_wire_before_um"), 15.12, 0.0015);
    CHECK_NEAR(critical::summary_number(summary, "critical_added_wire_um"), 15.12, 0.0015);
  });
}
