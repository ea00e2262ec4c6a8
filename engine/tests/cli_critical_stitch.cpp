// Stitch with a slack view
#include "critical_support.h"

using critical::Block;
using critical::row;

namespace {

struct Stitch {
  cli::Result result;
  std::string out;
  std::string summary, report, changes, scandef;
};

Stitch stitch(const std::string& work, const std::string& tag, const std::string& design, const std::string& setup,
              const std::string& slack) {
  Stitch run;
  run.out = work + "/" + tag;
  std::vector<std::string> args = {"stitch", "--design", design, "--setup", setup};
  if (!slack.empty()) args.insert(args.end(), {"--slack", slack});
  args.insert(args.end(), {"--out", run.out});
  run.result = cli::run(args, work, tag);
  CHECK_MSG(run.result.status == 0, tag << ": exit " << run.result.status);
  if (run.result.status != 0) std::cout << run.result.all() << std::endl;
  run.summary = cli::read_text(run.out + "/summary.json");
  run.report = cli::read_text(run.out + "/stitch.rpt");
  run.changes = cli::read_text(run.out + "/changes.txt");
  run.scandef = cli::read_text(run.out + "/scan.def");
  return run;
}

std::string write(const std::string& path, const std::string& text) {
  cli::write_text(path, text);
  return path;
}

// L drives a sink straight above it. A lies nearer to L than B, but outside the box of L and its sink, and B
// lies inside it, so only the penalty on L's output net makes B follow L. The second chain holds a falling
// flop ahead of two rising ones.
Block successor_block() {
  Block block;
  block.flops = {{"u_core.l_reg", 60000, row(2)},           {"u_core.a_reg", 80000, row(2)},
                 {"u_core.b_reg", 50000, row(7)},           {"u_top.f_reg", 40000, row(17), true},
                 {"u_top.r0_reg", 60000, row(17)},          {"u_top.r1_reg", 80000, row(17)}};
  block.sinks = {{"u_core.l_sink", 50000, row(10), "u_core.l_reg"}};
  block.ports = {{0, row(2), 200000, row(2)}, {0, row(17), 200000, row(17)}};
  return block;
}

// Centre of the flop that follows a flop in its chain
std::pair<int64_t, int64_t> receiver_of(const Block& block, const std::map<int, critical::ChainOrder>& orders,
                                        const std::string& flop) {
  auto at = critical::centres(block);
  std::string next = critical::successor(orders, flop);
  CHECK_MSG(!next.empty(), flop << " ends its chain");
  return next.empty() ? std::pair<int64_t, int64_t>{-1, -1} : at[next];
}

void check_same_structure(const std::map<int, critical::ChainOrder>& plain, const std::map<int, critical::ChainOrder>& weighted) {
  CHECK_EQ(weighted.size(), plain.size());
  for (const auto& [index, order] : plain) {
    auto found = weighted.find(index);
    if (found == weighted.end()) {
      CHECK_MSG(false, "chain " << index << " missing with the view");
      continue;
    }
    const critical::ChainOrder& other = found->second;
    CHECK_MSG(other.partitions == order.partitions, "chain " << index << " segment order changed");
    CHECK_MSG(other.lengths == order.lengths, "chain " << index << " segment lengths changed");
    CHECK_EQ(other.elements.size(), order.elements.size());
    CHECK_EQ(other.scan_in + " " + other.scan_out, order.scan_in + " " + order.scan_out);
    std::set<std::string> before(order.elements.begin(), order.elements.end());
    std::set<std::string> after(other.elements.begin(), other.elements.end());
    CHECK_MSG(before == after, "chain " << index << " holds other flops");
  }
}

}  // namespace

int main() {
  return check::run("cli_critical_stitch", [] {
    std::string work = cli::work_dir("cli_critical_stitch");
    std::string home = cli::flow_home();

    Block block = successor_block();
    std::string design = write(work + "/successor.view", critical::design_view(block, home));
    std::string setup_one = write(work + "/one.setup", critical::setup_text(2, "critical_launchers 1\n"));
    std::string setup_none = write(work + "/none.setup", critical::setup_text(2, "critical_launchers 0\n"));

    // L is the lowest scan element at both corners; the register lies lower still but is no scan element
    critical::SlackCorner slow{"slow", "-1.2000",
                               {{"u_core.l_reg", "-1.2000"}, {"u_core.a_reg", "0.5000"}, {"u_core.b_reg", "0.8000"},
                                {"u_top.f_reg", "0.6000"}, {"u_top.r0_reg", "inf"}, {"u_top.r1_reg", "2.0000"},
                                {"u_tcr.se_q_reg", "-5.0000"}}};
    critical::SlackCorner fast{"fast", "-0.3000",
                               {{"u_core.l_reg", "0.1000"}, {"u_core.a_reg", "0.9000"}, {"u_core.b_reg", "1.1000"},
                                {"u_top.f_reg", "1.3000"}, {"u_top.r0_reg", "inf"}, {"u_top.r1_reg", "inf"},
                                {"u_tcr.se_q_reg", "-0.3000"}}};
    std::string slack = write(work + "/slack.txt", critical::slack_view({slow, fast}));

    check::section("stitch without a view");
    Stitch plain = stitch(work, "plain", design, setup_one, "");
    auto plain_orders = critical::chain_orders(critical::read_scandef(plain.out + "/scan.def"));
    std::string plain_next = critical::successor(plain_orders, "u_core.l_reg");
    std::cout << "   u_core.l_reg is followed by '" << plain_next << "'" << std::endl;
    // the shortest scan wire puts A after L, which is what the view must change
    CHECK_EQ(plain_next, std::string("u_core.a_reg"));
    auto plain_receiver = receiver_of(block, plain_orders, "u_core.l_reg");
    double plain_added = critical::added_um(block, "u_core.l_reg", plain_receiver.first, plain_receiver.second);
    std::cout << "   wire added to L's output net without the view: " << plain_added << " um" << std::endl;
    CHECK_NEAR(plain_added, 20.0, 1e-9);
    CHECK_EQ(critical::summary_number(plain.summary, "critical_launchers"), 0.0);
    CHECK_EQ(critical::summary_number(plain.summary, "critical_added_wire_um"), 0.0);
    std::string plain_section = cli::report_section(plain.report, "Critical launchers");
    CHECK_MSG(cli::contains(critical::lower(plain_section), "no slack view"),
              "the section does not say that no view was given: '" << plain_section << "'");
    CHECK(critical::critical_rows(plain.report).empty());

    check::section("view with critical_launchers 0");
    Stitch zero = stitch(work, "zero", design, setup_none, slack);
    CHECK_MSG(zero.changes == plain.changes, "change list differs from the stitch without a view");
    CHECK_MSG(zero.scandef == plain.scandef, "SCANDEF differs from the stitch without a view");
    CHECK_EQ(critical::summary_number(zero.summary, "critical_launchers"), 0.0);
    CHECK(critical::critical_rows(zero.report).empty());

    check::section("view with one critical launcher per corner");
    Stitch weighted = stitch(work, "weighted", design, setup_one, slack);
    auto weighted_orders = critical::chain_orders(critical::read_scandef(weighted.out + "/scan.def"));
    std::string weighted_next = critical::successor(weighted_orders, "u_core.l_reg");
    auto weighted_receiver = receiver_of(block, weighted_orders, "u_core.l_reg");
    double weighted_added = critical::added_um(block, "u_core.l_reg", weighted_receiver.first, weighted_receiver.second);
    std::cout << "   u_core.l_reg is followed by '" << weighted_next << "', adding " << weighted_added << " um" << std::endl;
    CHECK_EQ(weighted_next, std::string("u_core.b_reg"));
    CHECK_MSG(weighted_added < plain_added, "added wire " << weighted_added << " um, without the view " << plain_added);
    double summary_added = critical::summary_number(weighted.summary, "critical_added_wire_um");
    CHECK_NEAR(summary_added, weighted_added, 0.0015);
    CHECK_MSG(summary_added < plain_added, "summary added wire " << summary_added << " um, " << plain_added
                                                                 << " um without the view");
    CHECK_EQ(critical::summary_number(weighted.summary, "critical_launchers"), 1.0);
    std::cout << "   scan wire " << cli::summary_value(plain.summary, "wirelength_um") << " um without the view, "
              << cli::summary_value(weighted.summary, "wirelength_um") << " um with it" << std::endl;

    check::section("chains, balance and segment order unchanged");
    check_same_structure(plain_orders, weighted_orders);
    CHECK_EQ(cli::summary_value(weighted.summary, "chain_lengths"), cli::summary_value(plain.summary, "chain_lengths"));
    for (const auto& [index, order] : weighted_orders) CHECK_MSG(order.elements.size() == 3, "chain " << index << " holds " << order.elements.size());

    check::section("critical launcher report");
    std::vector<std::string> header = critical::critical_header(weighted.report);
    CHECK_MSG((header == std::vector<std::string>{"launcher", "corner", "slack_ns", "worst_ns", "added_wire_um"}),
              "header '" << cli::join(header) << "'");
    auto rows = critical::critical_rows(weighted.report);
    CHECK_EQ(rows.size(), size_t(1));
    if (rows.count("u_core.l_reg") && rows["u_core.l_reg"].size() == 5) {
      const std::vector<std::string>& r = rows["u_core.l_reg"];
      CHECK_EQ(r[1], std::string("slow"));
      CHECK_NEAR(std::stod(r[2]), -1.2, 0.0005);
      CHECK_NEAR(std::stod(r[3]), -1.2, 0.0005);
      CHECK_NEAR(std::stod(r[4]), weighted_added, 0.05);
    } else {
      CHECK_MSG(false, "no five-field row for u_core.l_reg in\n" << cli::report_section(weighted.report, "Critical launchers"));
    }
    CHECK_MSG(!rows.count("u_tcr.se_q_reg"), "the test-control register is listed as a critical launcher");

    check::section("trace the stitch with the view");
    {
      cli::View after = cli::load_view(design);
      cli::ChangeList list;
      std::string error;
      bool ok = cli::parse_changes(weighted.changes, list, error) && cli::apply_changes(after, list, error);
      CHECK_MSG(ok, error);
      std::string applied = write(work + "/weighted_applied.view", cli::write_view(after));
      cli::Result trace = cli::run({"trace", "--design", applied, "--setup", setup_one, "--scandef",
                                    weighted.out + "/scan.def", "--out", work + "/weighted_trace"},
                                   work, "weighted_trace");
      CHECK_EQ(trace.status, 0);
    }

    check::section("deterministic with the view");
    Stitch again = stitch(work, "weighted_again", design, setup_one, slack);
    CHECK_MSG(again.changes == weighted.changes && again.scandef == weighted.scandef, "second run differs");

    // N lowest finite slacks at each corner; the union of the corners
    check::section("selection per corner");
    {
      critical::SlackCorner split_slow = slow, split_fast = fast;
      split_fast.slack["u_top.f_reg"] = "-0.3000";
      std::string path = write(work + "/split.txt", critical::slack_view({split_slow, split_fast}));
      Stitch split = stitch(work, "split", design, setup_one, path);
      auto split_rows = critical::critical_rows(split.report);
      std::set<std::string> names;
      for (const auto& [name, r] : split_rows) names.insert(name);
      CHECK_MSG((names == std::set<std::string>{"u_core.l_reg", "u_top.f_reg"}), "launchers " << names.size());
      CHECK_EQ(critical::summary_number(split.summary, "critical_launchers"), 2.0);
      if (split_rows.count("u_top.f_reg")) CHECK_EQ(split_rows["u_top.f_reg"][1], std::string("fast"));
      if (split_rows.count("u_core.l_reg")) CHECK_EQ(split_rows["u_core.l_reg"][1], std::string("slow"));
    }
    {
      // only one finite slack among the scan elements, so a count of 3 finds one launcher
      critical::SlackCorner sparse{"slow", "-0.4000", {}};
      for (const critical::Flop& flop : block.flops) sparse.slack[flop.name] = "inf";
      sparse.slack["u_core.b_reg"] = "-0.4000";
      sparse.slack["u_tcr.se_q_reg"] = "-2.0000";
      std::string path = write(work + "/sparse.txt", critical::slack_view({sparse}));
      std::string setup_three = write(work + "/three.setup", critical::setup_text(2, "critical_launchers 3\n"));
      Stitch few = stitch(work, "sparse", design, setup_three, path);
      auto few_rows = critical::critical_rows(few.report);
      CHECK_EQ(few_rows.size(), size_t(1));
      CHECK_MSG(few_rows.count("u_core.b_reg"), "u_core.b_reg is not the launcher");
      CHECK_EQ(critical::summary_number(few.summary, "critical_launchers"), 1.0);
    }

    // 40 scan elements with distinct slacks and no critical_launchers record
    check::section("default count of 32");
    {
      Block grid;
      std::map<std::string, std::string> values;
      for (int i = 0; i < 40; ++i) {
        std::string name = "u_grid.r" + std::to_string(i) + "_reg";
        grid.flops.push_back({name, 20000 + 20000 * (i % 8), row(2 + 4 * (i / 8))});
        values[name] = timing::number(-1.0 + 0.05 * ((i * 7) % 40));
      }
      for (int p = 0; p < 4; ++p) grid.ports.push_back({0, row(2 + 4 * p), 200000, row(2 + 4 * p)});
      std::string grid_design = write(work + "/grid.view", critical::design_view(grid, home));
      std::string grid_setup = write(work + "/grid.setup", critical::setup_text(4, ""));
      std::string path = write(work + "/grid_slack.txt", critical::slack_view({{"slow", "-1.0000", values}}));
      Stitch grid_run = stitch(work, "grid", grid_design, grid_setup, path);
      auto grid_rows = critical::critical_rows(grid_run.report);
      CHECK_EQ(critical::summary_number(grid_run.summary, "critical_launchers"), 32.0);
      CHECK_EQ(grid_rows.size(), size_t(32));
      int outside = 0;
      for (const auto& [name, value] : values) {
        bool lowest = std::stod(value) < -1.0 + 0.05 * 32 - 0.025;
        if (lowest != (grid_rows.count(name) == 1)) ++outside;
      }
      CHECK_MSG(outside == 0, outside << " launchers are not the 32 of lowest slack");
    }

    // A critical launcher at the end of a falling segment, with its sink to the left or to the right
    for (bool left : {true, false}) {
      std::string side = left ? "left" : "right";
      check::section("lockup latch on the " + side + " of a critical launcher");
      Block latch_block;
      latch_block.flops = {{"u_core.lf_reg", 100000, row(5), true},
                           {"u_core.r0_reg", 120000, row(5)},
                           {"u_core.r1_reg", 140000, row(5)}};
      latch_block.sinks = {{"u_core.lf_sink", left ? 30000 : 175000, row(8), "u_core.lf_reg"}};
      latch_block.ports = {{0, row(5), 200000, row(5)}};
      std::string latch_design = write(work + "/latch_" + side + ".view", critical::design_view(latch_block, home));
      std::string latch_setup = write(work + "/latch.setup", critical::setup_text(1, "critical_launchers 1\n"));
      critical::SlackCorner corner{"slow", "-0.7000",
                                   {{"u_core.lf_reg", "-0.7000"}, {"u_core.r0_reg", "0.4000"}, {"u_core.r1_reg", "0.9000"}}};
      std::string path = write(work + "/latch_" + side + ".txt", critical::slack_view({corner}));
      for (bool with_view : {false, true}) {
        std::string tag = "latch_" + side + (with_view ? "_view" : "_plain");
        Stitch run = stitch(work, tag, latch_design, latch_setup, with_view ? path : "");
        cli::ChangeList list;
        std::string error;
        CHECK_MSG(cli::parse_changes(run.changes, list, error), error);
        int64_t latch_x0 = -1, latch_x1 = -1;
        for (const cli::Change& change : list.changes)
          if (change.record[0] == "add_inst" && (change.record[2] == "sg13g2_dlhq_1" || change.record[2] == "sg13g2_dllrq_1")) {
            cli::to_int(change.record[3], latch_x0);
            latch_x1 = latch_x0 + cli::kit_cells().at(change.record[2]).width;
          }
        CHECK_MSG(latch_x0 >= 0, tag << ": no lockup latch");
        int64_t launcher_x0 = 100000 - 8400, launcher_x1 = 100000 + 8400;
        std::string placed = latch_x1 <= launcher_x0 ? "left" : latch_x0 >= launcher_x1 ? "right" : "over";
        std::cout << "   " << tag << ": latch from x " << latch_x0 << " to " << latch_x1 << ", " << placed
                  << " of the launcher" << std::endl;
        if (!with_view) continue;
        CHECK_MSG(placed == side, "latch " << placed << " of the launcher, its sink lies to the " << side);
        int64_t gap = left ? launcher_x0 - latch_x1 : latch_x0 - launcher_x1;
        CHECK_MSG(gap >= 0 && gap <= 20000, "latch " << gap << " DBU from the launcher");
      }
    }
  });
}
