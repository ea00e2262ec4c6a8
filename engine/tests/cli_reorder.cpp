// Reorder and holdfix commands after a stitch
#include "timing_support.h"

using cli::View;
using timing::number;
using timing::timing_view;

// Fingerprint of a view, as the engine prints it
static std::string fingerprint_of(const std::string& path, const std::string& work, const std::string& tag) {
  cli::Result result = cli::run({"fingerprint", "--design", path}, work, tag);
  std::vector<std::string> printed = cli::fields(result.out);
  CHECK_MSG(result.status == 0 && printed.size() == 1, tag << ": fingerprint failed");
  return printed.size() == 1 ? printed[0] : "";
}

static bool apply_file(View& view, const std::string& path, const std::string& expected_step, std::string& fingerprint) {
  cli::ChangeList list;
  std::string error;
  bool ok = cli::parse_changes(cli::read_text(path), list, error);
  CHECK_MSG(ok, path << ": " << error);
  CHECK_EQ(list.step, expected_step);
  fingerprint = list.fingerprint;
  if (!ok) return false;
  ok = cli::apply_changes(view, list, error);
  CHECK_MSG(ok, path << ": " << error);
  return ok;
}

static bool trace_passes(const std::string& design, const std::string& setup, const std::string& scandef,
                         const std::string& out, const std::string& work, const std::string& tag) {
  cli::Result trace = cli::run({"trace", "--design", design, "--setup", setup, "--scandef", scandef, "--out", out}, work, tag);
  if (trace.status != 0) std::cout << cli::read_text(out + "/trace.rpt") << trace.all() << std::endl;
  return trace.status == 0;
}

int main() {
  return check::run("cli_reorder", [] {
    std::string work = cli::work_dir("cli_reorder");
    std::string design = cli::prepare_case("two_domains.view", work);
    std::string setup = cli::prepare_case("clutha.setup", work);
    std::string home = cli::flow_home();
    View start = cli::load_view(design);

    // stitch and apply, as the flow does before the clock tree
    check::section("stitch");
    cli::Result stitch = cli::run({"stitch", "--design", design, "--setup", setup, "--out", work + "/stitch"}, work, "stitch");
    CHECK_EQ(stitch.status, 0);
    View stitched = start;
    std::string fingerprint;
    bool ready = stitch.status == 0 && apply_file(stitched, work + "/stitch/changes.txt", "stitch", fingerprint);
    std::string stitched_path = work + "/stitched.view";
    cli::write_text(stitched_path, cli::write_view(stitched));
    std::vector<cli::DefChain> before;
    std::string error;
    CHECK_MSG(cli::parse_scandef(cli::read_text(work + "/stitch/scan.def"), before, error), error);
    if (!ready) return;

    // clocks that arrive later along each segment, so every interior link of the stitch misses hold
    std::map<std::string, double> skew;
    for (const cli::DefChain& segment : before)
      for (size_t k = 0; k < segment.ordered.size(); ++k) skew[segment.ordered[k].inst] = 0.1 * k;
    std::string timing = work + "/stitched.timing";
    cli::write_text(timing, timing_view(stitched, before, skew, home));

    check::section("reorder");
    std::string out = work + "/reorder";
    cli::Result reorder = cli::run({"reorder", "--design", stitched_path, "--setup", setup, "--scandef",
                                    work + "/stitch/scan.def", "--timing", timing, "--out", out},
                                   work, "reorder");
    CHECK_EQ(reorder.status, 0);
    if (reorder.status != 0) std::cout << reorder.all() << std::endl;
    for (const char* name : {"changes.txt", "scan.def", "reorder.rpt", "summary.json"})
      CHECK_MSG(!cli::read_text(out + "/" + name).empty(), name << " missing or empty");

    check::section("reordered SCANDEF keeps chains, segments and ends");
    std::vector<cli::DefChain> after;
    bool parsed = cli::parse_scandef(cli::read_text(out + "/scan.def"), after, error);
    CHECK_MSG(parsed, "reordered scan.def: " << error);
    CHECK_EQ(after.size(), before.size());
    std::map<std::string, std::multiset<std::string>> members_before, members_after;
    int reordered_segments = 0;
    for (size_t i = 0; i < before.size() && i < after.size(); ++i) {
      const cli::DefChain& old_segment = before[i];
      const cli::DefChain& new_segment = after[i];
      CHECK_EQ(new_segment.name, old_segment.name);
      CHECK_EQ(new_segment.partition, old_segment.partition);
      CHECK_EQ(new_segment.start_inst + " " + new_segment.start_pin, old_segment.start_inst + " " + old_segment.start_pin);
      CHECK_EQ(new_segment.stop_inst + " " + new_segment.stop_pin, old_segment.stop_inst + " " + old_segment.stop_pin);
      CHECK_EQ(new_segment.ordered.size(), old_segment.ordered.size());
      if (new_segment.ordered.empty() || new_segment.ordered.size() != old_segment.ordered.size()) continue;
      CHECK_EQ(new_segment.ordered.front().inst, old_segment.ordered.front().inst);
      CHECK_EQ(new_segment.ordered.back().inst, old_segment.ordered.back().inst);
      bool changed = false;
      for (size_t k = 0; k < old_segment.ordered.size(); ++k) {
        members_before[old_segment.partition].insert(old_segment.ordered[k].inst);
        members_after[new_segment.partition].insert(new_segment.ordered[k].inst);
        changed = changed || new_segment.ordered[k].inst != old_segment.ordered[k].inst;
      }
      if (changed) ++reordered_segments;
    }
    CHECK_MSG(members_before == members_after, "a flop left its partition");
    std::cout << "   " << reordered_segments << " segments reordered" << std::endl;
    // every interior link of the stitch misses hold by about 0.1 ns, so keeping all orders is a miss
    CHECK(reordered_segments > 0);

    check::section("apply and trace the reorder");
    View reordered = stitched;
    bool applied = apply_file(reordered, out + "/changes.txt", "reorder", fingerprint);
    CHECK_EQ(fingerprint, fingerprint_of(stitched_path, work, "fingerprint_stitched"));
    std::string reordered_path = work + "/reordered.view";
    cli::write_text(reordered_path, cli::write_view(reordered));
    if (applied) CHECK(trace_passes(reordered_path, setup, out + "/scan.def", work + "/trace_reorder", work, "trace_reorder"));
    if (applied) cli::check_scan_pins_only(stitched, reordered, [&] {
      std::set<std::string> names;
      for (const cli::DefChain& segment : before)
        for (const cli::ScanElement& element : segment.ordered) names.insert(element.inst);
      return names;
    }(), {});

    // Links view for holdfix: one flop link short of hold, one with no setup room, one into a latch at a crossing
    // between flops of one edge (sg13g2_dllrq_1), one into a latch from a falling to a rising flop
    // (sg13g2_dlhq_1) and one out of a latch
    check::section("holdfix");
    std::vector<cli::DefChain> final_segments = parsed ? after : before;
    std::vector<std::vector<std::string>> links = timing::chain_links(final_segments);
    std::string short_link, tight_link, same_edge_link, latch_link, latch_out_link;
    std::string links_text = timing_view(reordered, final_segments, skew, home);
    for (const auto& link : links) {
      std::string key = link[2] + "/" + link[3];
      double hold = 0.3, setup_slack = 15.0;
      bool flop_link = link[0] != "PIN" && link[2] != "PIN" && link[3] == "SCD" && reordered.master_of(link[0]).find("sdf") != std::string::npos;
      std::string into = link[2] == "PIN" ? "" : reordered.master_of(link[2]);
      std::string from = link[0] == "PIN" ? "" : reordered.master_of(link[0]);
      if (flop_link && short_link.empty()) {
        short_link = key;
        hold = -0.12;
      } else if (flop_link && tight_link.empty()) {
        tight_link = key;
        hold = -0.3;
        setup_slack = 0.05;
      } else if (into == "sg13g2_dllrq_1" && link[3] == "D" && same_edge_link.empty()) {
        same_edge_link = key;
        hold = -0.064;
      } else if (into == "sg13g2_dlhq_1" && link[3] == "D" && latch_link.empty()) {
        latch_link = key;
        hold = -0.1;
      } else if ((from == "sg13g2_dllrq_1" || from == "sg13g2_dlhq_1") && latch_out_link.empty()) {
        latch_out_link = key;
        hold = -0.1;
      }
      for (const char* corner : {"fast", "slow"})
        links_text += std::string("link ") + corner + " " + cli::join(link) + " " + number(hold) + " " + number(setup_slack) + "\n";
    }
    CHECK_MSG(!short_link.empty() && !tight_link.empty() && !same_edge_link.empty() && !latch_link.empty() &&
                  !latch_out_link.empty(),
              "no links to plant");
    std::cout << "   short of hold " << short_link << ", no setup room " << tight_link << ", same-edge latch "
              << same_edge_link << ", falling-to-rising latch " << latch_link << ", out of a latch " << latch_out_link
              << std::endl;
    std::string links_path = work + "/reordered.links";
    cli::write_text(links_path, links_text);
    std::string hold_out = work + "/holdfix";
    cli::Result holdfix = cli::run({"holdfix", "--design", reordered_path, "--setup", setup, "--scandef", out + "/scan.def",
                                    "--timing", links_path, "--out", hold_out},
                                   work, "holdfix");
    CHECK_EQ(holdfix.status, 0);
    if (holdfix.status != 0) std::cout << holdfix.all() << std::endl;
    for (const char* name : {"changes.txt", "holdfix.rpt", "summary.json"})
      CHECK_MSG(!cli::read_text(hold_out + "/" + name).empty(), name << " missing or empty");

    // delay cells sit between the launcher and the receiving scan pin of the short link only
    View fixed = reordered;
    applied = apply_file(fixed, hold_out + "/changes.txt", "holdfix", fingerprint);
    CHECK_EQ(fingerprint, fingerprint_of(reordered_path, work, "fingerprint_reordered"));
    auto cells_before = [&](const std::string& key) {
      size_t slash = key.rfind('/');
      std::string net = fixed.net_of(key.substr(0, slash), key.substr(slash + 1));
      int cells = 0;
      for (int guard = 0; guard < 8 && !net.empty(); ++guard) {
        auto drivers = fixed.drivers(net);
        if (drivers.size() != 1) break;
        std::string master = fixed.master_of(drivers[0].first);
        if (master.find("dlygate") == std::string::npos && master != "sg13g2_buf_1") break;
        ++cells;
        net = fixed.net_of(drivers[0].first, "A");
      }
      return cells;
    };
    if (applied) {
      CHECK_MSG(cells_before(short_link) > 0, "no delay cell before " << short_link);
      CHECK_MSG(cells_before(tight_link) == 0, "delay cell before " << tight_link);
      CHECK_MSG(cells_before(same_edge_link) > 0, "no delay cell before " << same_edge_link);
      CHECK_MSG(cells_before(latch_link) == 0, "delay cell before " << latch_link);
      CHECK_MSG(cells_before(latch_out_link) == 0, "delay cell before " << latch_out_link);
    }
    std::string report = cli::read_text(hold_out + "/holdfix.rpt");
    CHECK_MSG(cli::report_names(report, tight_link.substr(0, tight_link.rfind('/')), {"setup"}),
              "holdfix.rpt does not leave " << tight_link << " for want of setup room");
    CHECK_MSG(cli::report_names(report, latch_link.substr(0, latch_link.rfind('/')), {"latch"}),
              "holdfix.rpt does not leave " << latch_link << " as a latch link");
    CHECK_MSG(cli::report_names(report, latch_out_link.substr(0, latch_out_link.rfind('/')), {"latch_timing"}),
              "holdfix.rpt does not leave " << latch_out_link << " as a latch link");

    check::section("trace after holdfix");
    std::string fixed_path = work + "/holdfixed.view";
    cli::write_text(fixed_path, cli::write_view(fixed));
    if (applied) CHECK(trace_passes(fixed_path, setup, out + "/scan.def", work + "/trace_holdfix", work, "trace_holdfix"));
  });
}
