// Reorder with a slack view
#include "critical_support.h"

namespace {

struct Reorder {
  cli::Result result;
  std::string out, summary, report, changes, scandef;
};

Reorder reorder(const std::string& work, const std::string& tag, const std::string& design, const std::string& setup,
                const std::string& scandef, const std::string& timing, const std::string& slack) {
  Reorder run;
  run.out = work + "/" + tag;
  std::vector<std::string> args = {"reorder", "--design", design, "--setup", setup, "--scandef", scandef, "--timing", timing};
  if (!slack.empty()) args.insert(args.end(), {"--slack", slack});
  args.insert(args.end(), {"--out", run.out});
  run.result = cli::run(args, work, tag);
  CHECK_MSG(run.result.status == 0, tag << ": exit " << run.result.status);
  if (run.result.status != 0) std::cout << run.result.all() << std::endl;
  run.summary = cli::read_text(run.out + "/summary.json");
  run.report = cli::read_text(run.out + "/reorder.rpt");
  run.changes = cli::read_text(run.out + "/changes.txt");
  run.scandef = cli::read_text(run.out + "/scan.def");
  return run;
}

}  // namespace

int main() {
  return check::run("cli_critical_reorder", [] {
    std::string work = cli::work_dir("cli_critical_reorder");
    std::string home = cli::flow_home();
    critical::Block block = critical::reorder_block();
    std::string design = work + "/start.view";
    cli::write_text(design, critical::design_view(block, home));
    std::string setup = work + "/two.setup";
    cli::write_text(setup, critical::setup_text(1, "critical_launchers 2\n"));
    std::string setup_none = work + "/none.setup";
    cli::write_text(setup_none, critical::setup_text(1, "critical_launchers 0\n"));
    std::string slack = work + "/slack.txt";
    cli::write_text(slack, critical::slack_view({critical::reorder_slack()}));

    // stitch without a view, as a flow without slack would
    check::section("stitch without a view");
    cli::Result stitch = cli::run({"stitch", "--design", design, "--setup", setup, "--out", work + "/stitch"}, work, "stitch");
    CHECK_EQ(stitch.status, 0);
    cli::View stitched = cli::load_view(design);
    if (stitch.status != 0 || !critical::apply_file(stitched, work + "/stitch/changes.txt", "stitch")) return;
    std::string stitched_path = work + "/stitched.view";
    cli::write_text(stitched_path, cli::write_view(stitched));
    std::string stitch_def = work + "/stitch/scan.def";
    std::vector<cli::DefChain> before_segments = critical::read_scandef(stitch_def);
    auto before = critical::chain_orders(before_segments);
    std::vector<std::string> expected_stitch = {"u_core.f_reg", "u_core.b_reg", "u_core.l_reg", "u_core.a_reg", "u_core.e_reg"};
    CHECK_MSG(before.size() == 1 && before.begin()->second.elements == expected_stitch,
              "the stitch is not the shortest order F B L A E");

    // equal clock arrivals, so no link needs a hold cell and wire decides
    std::string timing = work + "/stitched.timing";
    cli::write_text(timing, timing::timing_view(stitched, before_segments, {}, home));

    check::section("reorder without a view");
    Reorder plain = reorder(work, "plain", stitched_path, setup, stitch_def, timing, "");
    CHECK_EQ(critical::summary_number(plain.summary, "critical_launchers"), 0.0);
    std::string plain_section = cli::report_section(plain.report, "Critical launchers");
    CHECK_MSG(cli::contains(critical::lower(plain_section), "no slack view"),
              "the section does not say that no view was given: '" << plain_section << "'");
    CHECK(critical::critical_rows(plain.report).empty());

    check::section("reorder with a view and critical_launchers 0");
    Reorder zero = reorder(work, "zero", stitched_path, setup_none, stitch_def, timing, slack);
    CHECK_MSG(zero.changes == plain.changes, "change list differs from the reorder without a view");
    CHECK_MSG(zero.scandef == plain.scandef, "SCANDEF differs from the reorder without a view");
    CHECK_EQ(critical::summary_number(zero.summary, "critical_launchers"), 0.0);

    check::section("reorder with two critical launchers");
    Reorder weighted = reorder(work, "weighted", stitched_path, setup, stitch_def, timing, slack);
    std::vector<cli::DefChain> after_segments = critical::read_scandef(weighted.out + "/scan.def");
    auto after = critical::chain_orders(after_segments);
    std::string next = critical::successor(after, "u_core.l_reg");
    std::cout << "   after the reorder u_core.l_reg is followed by '" << next << "'" << std::endl;
    CHECK_EQ(next, std::string("u_core.b_reg"));
    CHECK_EQ(critical::summary_number(weighted.summary, "critical_launchers"), 2.0);
    // A's scan data pin hangs on L's output net after the stitch and must stay out of the box
    double added_before = critical::summary_number(weighted.summary, "critical_added_wire_before_um");
    double added_after = critical::summary_number(weighted.summary, "critical_added_wire_um");
    std::cout << "   added wire " << added_before << " um before, " << added_after << " um after" << std::endl;
    CHECK_NEAR(added_before, 20.0, 0.0015);
    CHECK_NEAR(added_after, 0.0, 0.0015);
    CHECK(added_after < added_before);

    check::section("segment ends, lengths and partitions kept");
    CHECK_EQ(after_segments.size(), before_segments.size());
    for (size_t i = 0; i < before_segments.size() && i < after_segments.size(); ++i) {
      const cli::DefChain& old_segment = before_segments[i];
      const cli::DefChain& new_segment = after_segments[i];
      CHECK_EQ(new_segment.partition, old_segment.partition);
      CHECK_EQ(new_segment.ordered.size(), old_segment.ordered.size());
      CHECK_EQ(new_segment.start_inst + " " + new_segment.start_pin, old_segment.start_inst + " " + old_segment.start_pin);
      CHECK_EQ(new_segment.stop_inst + " " + new_segment.stop_pin, old_segment.stop_inst + " " + old_segment.stop_pin);
      if (new_segment.ordered.empty() || old_segment.ordered.empty()) continue;
      CHECK_EQ(new_segment.ordered.front().inst, old_segment.ordered.front().inst);
      CHECK_EQ(new_segment.ordered.back().inst, old_segment.ordered.back().inst);
    }

    check::section("critical launcher report");
    std::vector<std::string> header = critical::critical_header(weighted.report);
    CHECK_MSG((header == std::vector<std::string>{"launcher", "corner", "slack_ns", "worst_ns", "added_wire_before_um",
                                                   "added_wire_after_um"}),
              "header '" << cli::join(header) << "'");
    auto rows = critical::critical_rows(weighted.report);
    CHECK_EQ(rows.size(), size_t(2));
    std::string section = cli::report_section(weighted.report, "Critical launchers");
    if (rows.count("u_core.l_reg") && rows["u_core.l_reg"].size() == 6) {
      const std::vector<std::string>& r = rows["u_core.l_reg"];
      CHECK_EQ(r[1], std::string("slow"));
      CHECK_NEAR(std::stod(r[2]), -0.9, 0.0005);
      CHECK_NEAR(std::stod(r[3]), -0.9, 0.0005);
      CHECK_NEAR(std::stod(r[4]), 20.0, 0.05);
      CHECK_NEAR(std::stod(r[5]), 0.0, 0.05);
    } else {
      CHECK_MSG(false, "no six-field row for u_core.l_reg in\n" << section);
    }
    // E ends its segment, so both columns say so
    bool segment_end = false;
    for (const std::string& line : cli::split_lines(section))
      if (cli::fields(line).size() > 0 && cli::fields(line)[0] == "u_core.e_reg") {
        size_t first = line.find("segment end");
        segment_end = first != std::string::npos && line.find("segment end", first + 1) != std::string::npos;
      }
    CHECK_MSG(segment_end, "u_core.e_reg is not shown as a segment end before and after\n" << section);
    CHECK_MSG(!rows.count("u_tcr.se_q_reg"), "the test-control register is listed as a critical launcher");

    check::section("apply and trace the reorder");
    cli::View reordered = stitched;
    if (critical::apply_file(reordered, weighted.out + "/changes.txt", "reorder")) {
      std::string reordered_path = work + "/reordered.view";
      cli::write_text(reordered_path, cli::write_view(reordered));
      cli::Result trace = cli::run({"trace", "--design", reordered_path, "--setup", setup, "--scandef",
                                    weighted.out + "/scan.def", "--out", work + "/trace"},
                                   work, "trace");
      CHECK_EQ(trace.status, 0);
    }
  });
}
