// Clock uncertainty in the timing view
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
  return check::run("cli_uncertainty", [] {
    std::string work = cli::work_dir("cli_uncertainty");
    std::string home = cli::flow_home();
    std::string setup = cli::prepare_case("clutha.setup", work);
    std::string stitched = cli::prepare_case("stitched.view", work);
    std::string scandef = cli::prepare_case("stitched.def", work);
    cli::View view = cli::load_view(stitched);
    std::vector<cli::DefChain> segments;
    std::string error;
    CHECK_MSG(cli::parse_scandef(cli::read_text(scandef), segments, error), "stitched.def: " << error);
    std::string setup_text = cli::read_text(setup);

    // Write timing views without and with the shift SDC's uncertainty
    std::string plain = work + "/plain.timing", uncertain = work + "/uncertain.timing";
    cli::write_text(plain, timing::timing_view(view, segments, {}, home, 0.0, 0.0));
    cli::write_text(uncertain, timing::timing_view(view, segments, {}, home, 0.15, 0.05));

    auto reorder = [&](const std::string& timing, const std::string& setup_file, const std::string& tag) {
      std::string out = work + "/" + tag;
      cli::Result result = cli::run({"reorder", "--design", stitched, "--setup", setup_file, "--scandef", scandef,
                                     "--timing", timing, "--out", out},
                                    work, tag);
      CHECK_MSG(result.status == 0, tag << " exits " << result.status);
      if (result.status != 0) std::cout << result.all() << std::endl;
      return out;
    };

    check::section("every flop link loses the hold uncertainty and the setup uncertainty");
    std::string listing = work + "/listing.setup";
    cli::write_text(listing, cli::replace_line(setup_text, "hold_margin ", "hold_margin 100"));
    std::map<std::string, Listed> without = hold_paths(cli::read_text(reorder(plain, listing, "list_plain") + "/reorder.rpt"));
    std::map<std::string, Listed> with = hold_paths(cli::read_text(reorder(uncertain, listing, "list_uncertain") + "/reorder.rpt"));
    CHECK_MSG(without.size() == 3, without.size() << " flop links listed under a 100 ns margin, expected 3");
    CHECK_EQ(with.size(), without.size());
    double lowest = 1e9;
    std::string lowest_link;
    for (const auto& [link, slack] : without) {
      if (!with.count(link)) {
        CHECK_MSG(false, link << " is not listed with the uncertainty");
        continue;
      }
      std::cout << "   " << link << ": hold " << slack.hold << " -> " << with[link].hold << ", setup " << slack.setup
                << " -> " << with[link].setup << std::endl;
      CHECK_NEAR(slack.hold - with[link].hold, 0.05, 0.0011);
      CHECK_NEAR(slack.setup - with[link].setup, 0.15, 0.0011);
      if (slack.hold < lowest) {
        lowest = slack.hold;
        lowest_link = link;
      }
    }

    check::section("a link that holds without the uncertainty needs a cell with it");
    std::string margin_setup = work + "/margin.setup";
    std::string margin = timing::number(lowest - 0.02);
    cli::write_text(margin_setup, cli::replace_line(setup_text, "hold_margin ", "hold_margin " + margin));
    std::cout << "   hold margin " << margin << " ns, 20 ps under " << lowest_link << std::endl;
    std::string clear = reorder(plain, margin_setup, "margin_plain");
    std::string short_of = reorder(uncertain, margin_setup, "margin_uncertain");
    CHECK_EQ(cli::summary_value(cli::read_text(clear + "/summary.json"), "hold_cells_before"), "0");
    CHECK_EQ(cli::summary_value(cli::read_text(clear + "/summary.json"), "hold_paths_left"), "0");
    CHECK_MSG(hold_paths(cli::read_text(short_of + "/reorder.rpt")).count(lowest_link),
              "the reorder report does not leave " << lowest_link << " with the uncertainty");
    CHECK_MSG(cli::summary_value(cli::read_text(short_of + "/summary.json"), "hold_cells_before") != "0",
              "no hold cell predicted with the uncertainty");
    CHECK_MSG(cli::contains(cli::read_text(short_of + "/reorder.rpt"), "0.150, 0.050"),
              "the reorder report does not give the uncertainty");

    // OpenSTA's link slacks hold the uncertainty already, so the hold-cell step must not take it again
    check::section("holdfix takes link slacks as they are");
    std::string links_text = cli::read_text(uncertain);
    for (const auto& link : timing::chain_links(segments))
      for (const char* corner : {"fast", "slow"})
        links_text += std::string("link ") + corner + " " + cli::join(link) + " 0.0800 15.0000\n";
    std::string links = work + "/uncertain.links";
    cli::write_text(links, links_text);
    cli::Result holdfix = cli::run({"holdfix", "--design", stitched, "--setup", setup, "--scandef", scandef, "--timing",
                                    links, "--out", work + "/holdfix"},
                                   work, "holdfix");
    CHECK_EQ(holdfix.status, 0);
    CHECK_EQ(cli::summary_value(cli::read_text(work + "/holdfix/summary.json"), "hold_cells"), "0");

    check::section("a view without the uncertainty is refused");
    std::string no_record, fast_only, twice, short_record;
    for (const std::string& line : cli::split_lines(cli::read_text(uncertain))) {
      bool record = line.compare(0, 12, "uncertainty ") == 0;
      bool fast = line.compare(0, 17, "uncertainty fast ") == 0;
      if (!record) no_record += line + "\n";
      if (!record || fast) fast_only += line + "\n";
      twice += line + "\n";
      if (line.compare(0, 17, "uncertainty slow ") == 0) twice += line + "\n";
      short_record += (fast ? std::string("uncertainty fast 0.15") : line) + "\n";
    }
    struct Bad {
      std::string name;
      std::string text;
      int line;
      std::string reason;
    };
    const std::vector<Bad> cases = {
        {"no record", no_record, cli::line_number(no_record, "corner fast "), "corner 'fast' has no uncertainty record"},
        {"slow corner missing", fast_only, cli::line_number(fast_only, "corner slow "), "corner 'slow' has no uncertainty record"},
        {"second record", twice, cli::line_number(twice, "uncertainty slow ") + 1, "second uncertainty record"},
        {"missing field", short_record, cli::line_number(short_record, "uncertainty fast "), "needs 3 fields"},
    };
    for (size_t index = 0; index < cases.size(); ++index) {
      const Bad& bad = cases[index];
      std::string tag = "bad" + std::to_string(index);
      std::string path = work + "/" + tag + ".timing";
      cli::write_text(path, bad.text);
      std::string where = path + ":" + std::to_string(bad.line) + ":";
      for (const char* command : {"reorder", "holdfix"}) {
        std::string out = work + "/" + tag + "_" + command;
        cli::Result result = cli::run({command, "--design", stitched, "--setup", setup, "--scandef", scandef, "--timing",
                                       path, "--out", out},
                                      work, tag + "_" + command);
        CHECK_MSG(result.status == 2, bad.name << ": " << command << " exits " << result.status);
        CHECK_MSG(cli::contains(result.err, where) && cli::contains(result.err, bad.reason),
                  bad.name << ": " << command << " says '" << result.err << "', expected " << where << " " << bad.reason);
        CHECK_MSG(!cli::fs::exists(out), bad.name << ": " << command << " created --out");
      }
    }
  });
}
