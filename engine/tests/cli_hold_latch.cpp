// Hold cells on links into lockup latches
#include "holdfix_support.h"

using holdfix::Slack;

namespace {

struct Crossing {
  std::string latch;
  std::string launch, receive;  // partitions
  std::string launcher, launcher_net;
  std::string first;  // flop after the latch
};

std::string edge_of(const std::string& partition) { return partition.substr(partition.rfind('_') + 1); }

}  // namespace

int main() {
  return check::run("cli_hold_latch", [] {
    std::string work = cli::work_dir("cli_hold_latch");
    std::string home = cli::flow_home();
    std::string fresh = cli::prepare_case("two_domains.view", work);
    std::string setup = holdfix::setup_with_margin(cli::prepare_case("clutha.setup", work), work + "/margin.setup");
    holdfix::Corners corners = holdfix::kit_corners(home);
    const double margin = holdfix::kHoldMargin;

    // Stitch the two-domain case, which builds rising-to-rising, falling-to-falling and falling-to-rising crossings
    check::section("stitch");
    cli::Result stitch = cli::run({"stitch", "--design", fresh, "--setup", setup, "--out", work + "/stitch"}, work, "stitch");
    CHECK_EQ(stitch.status, 0);
    cli::View stitched = cli::load_view(fresh);
    cli::ChangeList list;
    std::string error;
    bool applied = stitch.status == 0 && cli::parse_changes(cli::read_text(work + "/stitch/changes.txt"), list, error) &&
                   cli::apply_changes(stitched, list, error);
    CHECK_MSG(applied, "stitch change list: " << error);
    if (!applied) return;
    std::string design = work + "/stitched.view";
    cli::write_text(design, cli::write_view(stitched));
    std::string scandef = work + "/stitch/scan.def";
    std::vector<cli::DefChain> segments;
    CHECK_MSG(cli::parse_scandef(cli::read_text(scandef), segments, error), "scan.def: " << error);

    // Find each crossing with its launcher and the flop after it
    std::vector<Crossing> same_edge;
    for (const auto& [index, list_of] : cli::by_chain(segments))
      for (size_t s = 1; s < list_of.size(); ++s) {
        const cli::DefChain& before = list_of[s - 1];
        const cli::DefChain& after = list_of[s];
        if (before.ordered.empty() || after.ordered.empty() || after.start_inst == "PIN") continue;
        Crossing crossing{after.start_inst, before.partition, after.partition, before.ordered.back().inst, "", after.ordered.front().inst};
        crossing.launcher_net = stitched.net_of(crossing.launcher, "Q");
        std::cout << "   " << crossing.latch << " (" << stitched.master_of(crossing.latch) << "): " << crossing.launch << " to "
                  << crossing.receive << std::endl;
        if (edge_of(crossing.launch) == edge_of(crossing.receive)) same_edge.push_back(crossing);
      }
    std::set<std::string> edges;
    for (const Crossing& crossing : same_edge) {
      edges.insert(edge_of(crossing.launch));
      CHECK_EQ(stitched.master_of(crossing.latch), std::string("sg13g2_dllrq_1"));
      CHECK_MSG(!crossing.launcher_net.empty(), crossing.launcher << " has no Q net");
    }
    CHECK_MSG(edges.count("rise") && edges.count("fall"), "the stitch built no rising-to-rising or no falling-to-falling crossing");

    // A link into a same-edge latch short of hold by skew, and the link out of it short as well
    const Slack into{-0.064, 5.0, 0.2, 5.0};
    const Slack out_of{-0.1, 5.0, -0.1, 5.0};
    std::map<std::string, Slack> slacks;
    std::map<std::string, double> skew;
    for (const Crossing& crossing : same_edge) {
      slacks[crossing.latch + " D"] = into;
      slacks[crossing.first + " SCD"] = out_of;
      skew[crossing.latch] = 0.2;
    }
    std::string links = work + "/latch.links";
    cli::write_text(links, holdfix::links_view(stitched, segments, home, slacks, skew));

    check::section("holdfix");
    holdfix::Run run = holdfix::run(design, setup, scandef, links, work, "holdfix");
    std::cout << cli::report_section(run.report, "Hold cells inserted") << cli::report_section(run.report, "Hold paths left");

    for (const Crossing& crossing : same_edge) {
      check::section("link into " + crossing.latch + ", " + crossing.launch + " to " + crossing.receive);
      std::string reason = holdfix::left_reason(run.report, crossing.latch, "D");
      CHECK_MSG(reason.empty(), "link into " << crossing.latch << " left as " << reason);
      std::string source;
      std::vector<std::string> cells = holdfix::cells_before(run.after, crossing.latch, "D", source);
      std::cout << "   cells before " << crossing.latch << "/D: " << holdfix::names(cells) << std::endl;
      CHECK_MSG(!cells.empty(), "no cell on the link into " << crossing.latch);
      CHECK_EQ(source, crossing.launcher_net);
      if (!cells.empty()) {
        holdfix::After after = holdfix::slacks_after(into, holdfix::string_delay(corners, cells, "sg13g2_dllrq_1", "D"));
        holdfix::print_after("chosen string", after);
        CHECK(after.hold_fast >= margin - holdfix::kLoadTolerance);
        CHECK(after.hold_slow >= margin - holdfix::kLoadTolerance);
      }

      check::section("link out of " + crossing.latch);
      CHECK_EQ(holdfix::left_reason(run.report, crossing.first, "SCD"), std::string("latch_timing"));
      CHECK(holdfix::cells_before(run.after, crossing.first, "SCD", source).empty());
    }

    check::section("summary and trace");
    CHECK_EQ(cli::summary_value(run.summary, "links_fixed"), std::to_string(same_edge.size()));
    CHECK_EQ(cli::summary_value(run.summary, "hold_paths_left"), std::to_string(same_edge.size()));
    std::string fixed = work + "/holdfixed.view";
    cli::write_text(fixed, cli::write_view(run.after));
    cli::Result trace = cli::run({"trace", "--design", fixed, "--setup", setup, "--scandef", scandef, "--out", work + "/trace"}, work, "trace");
    CHECK_EQ(trace.status, 0);
    if (trace.status != 0) std::cout << cli::read_text(work + "/trace/trace.rpt") << std::endl;
  });
}
