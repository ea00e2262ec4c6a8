// Setup margin of the hold-cell planner
#include "holdfix_support.h"

using holdfix::Slack;

int main() {
  return check::run("cli_setup_margin", [] {
    std::string work = cli::work_dir("cli_setup_margin");
    std::string home = cli::flow_home();
    std::string fresh = cli::prepare_case("two_domains.view", work);
    std::string design = cli::prepare_case("stitched.view", work);
    std::string scandef = cli::prepare_case("stitched.def", work);
    std::string base = holdfix::setup_with_margin(cli::prepare_case("clutha.setup", work), work + "/default.setup");
    std::string base_text = cli::read_text(base);
    CHECK_MSG(cli::line_number(base_text, "setup_margin") == 0, "the setup already has a setup_margin record");
    auto setup_with = [&](const std::string& name, const std::string& value) {
      std::string path = work + "/" + name + ".setup";
      cli::write_text(path, base_text + "setup_margin " + value + "\n");
      return path;
    };
    cli::View view = cli::load_view(design);
    std::vector<cli::DefChain> segments;
    std::string error;
    CHECK_MSG(cli::parse_scandef(cli::read_text(scandef), segments, error), "stitched.def: " << error);
    holdfix::Corners corners = holdfix::kit_corners(home);
    const std::string sd3 = "sg13g2_dlygate4sd3_1", flop = "sg13g2_sdfrbpq_1";
    const double margin = holdfix::kHoldMargin;

    // One sd3 closes the link's hold and leaves between 0 and 0.10 ns of slow setup slack
    const Slack link{-0.165, 5.0, 0.5, 0.69};
    std::string links = work + "/margin.links";
    cli::write_text(links, holdfix::links_view(view, segments, home, {{"u_b.r2_reg SCD", link}}));

    check::section("what the Liberty delays allow");
    holdfix::After one = holdfix::slacks_after(link, holdfix::string_delay(corners, {sd3}, flop, "SCD"));
    holdfix::print_after("one " + sd3, one);
    CHECK(one.hold_fast >= margin + holdfix::kLoadTolerance && one.hold_slow >= margin);
    CHECK(one.setup_slow >= holdfix::kLoadTolerance && one.setup_slow < holdfix::kDefaultSetupMargin - holdfix::kLoadTolerance);
    double ratio = holdfix::least_slow_per_fast(corners, flop, "SCD");
    double best_setup = link.setup_slow - ratio * (margin - link.hold_fast);
    std::cout << "   any string that closes the link leaves at most " << timing::number(best_setup) << " ns of slow setup slack"
              << std::endl;
    CHECK(best_setup < holdfix::kDefaultSetupMargin);

    check::section("no setup_margin record: 0.10 ns");
    holdfix::Run plain = holdfix::run(design, base, scandef, links, work, "plain");
    std::cout << cli::report_section(plain.report, "Hold cells inserted") << cli::report_section(plain.report, "Hold paths left");
    std::string source;
    std::vector<std::string> cells = holdfix::cells_before(plain.after, "u_b.r2_reg", "SCD", source);
    std::cout << "   cells before u_b.r2_reg/SCD: " << holdfix::names(cells) << std::endl;
    CHECK_MSG(cells.empty(), "a string was inserted without the setup margin");
    CHECK_EQ(holdfix::left_reason(plain.report, "u_b.r2_reg", "SCD"), std::string("no_setup_room"));

    check::section("setup_margin 0.10 gives the same result");
    holdfix::Run tenth = holdfix::run(design, setup_with("tenth", "0.10"), scandef, links, work, "tenth");
    for (const char* name : {"changes.txt", "summary.json"}) {
      std::string a = cli::read_text(plain.out + "/" + name), b = cli::read_text(tenth.out + "/" + name);
      CHECK_MSG(!a.empty() && a == b, name << " differs between no record and setup_margin 0.10");
    }
    for (const char* section : {"Hold cells inserted", "Hold paths left"}) {
      std::string a = cli::report_section(plain.report, section), b = cli::report_section(tenth.report, section);
      CHECK_MSG(!a.empty() && a == b, section << " differs between no record and setup_margin 0.10");
    }

    check::section("setup_margin 0 lets the sd3 through");
    holdfix::Run zero = holdfix::run(design, setup_with("zero", "0"), scandef, links, work, "zero");
    cells = holdfix::cells_before(zero.after, "u_b.r2_reg", "SCD", source);
    std::cout << "   cells before u_b.r2_reg/SCD: " << holdfix::names(cells) << std::endl;
    CHECK(cells == std::vector<std::string>{sd3});
    CHECK_EQ(source, std::string("q_b_r1"));
    CHECK_EQ(holdfix::left_reason(zero.report, "u_b.r2_reg", "SCD"), std::string(""));

    // Every command reads the setup, so each one must refuse a bad margin
    std::string timing_path = work + "/stitched.timing";
    cli::write_text(timing_path, timing::timing_view(view, segments, {}, home));
    struct Command {
      std::string name;
      std::vector<std::string> args;  // all but --setup and --out
    };
    const std::vector<Command> commands = {
        {"stitch", {"stitch", "--design", fresh}},
        {"trace", {"trace", "--design", design, "--scandef", scandef}},
        {"reorder", {"reorder", "--design", design, "--scandef", scandef, "--timing", timing_path}},
        {"holdfix", {"holdfix", "--design", design, "--scandef", scandef, "--timing", links}},
    };
    std::string good = setup_with("good", "0.10");
    const std::vector<std::pair<std::string, std::string>> bad = {{"negative", "-0.05"}, {"text", "tenth"}};
    for (const Command& command : commands) {
      check::section(command.name + " accepts setup_margin 0.10");
      std::vector<std::string> args = command.args;
      args.insert(args.end(), {"--setup", good, "--out", work + "/" + command.name + "_good"});
      cli::Result control = cli::run(args, work, command.name + "_good");
      CHECK_MSG(control.status == 0, command.name << " with setup_margin 0.10 exits " << control.status);
      if (control.status != 0) std::cout << control.err << std::endl;

      for (const auto& [name, value] : bad) {
        check::section(command.name + " refuses setup_margin " + value);
        std::string path = setup_with(name, value);
        std::string where = path + ":" + std::to_string(cli::line_number(cli::read_text(path), "setup_margin ")) + ":";
        std::string out = work + "/" + command.name + "_" + name;
        args = command.args;
        args.insert(args.end(), {"--setup", path, "--out", out});
        std::set<std::string> before = cli::snapshot(work);
        cli::Result result = cli::run(args, work, command.name + "_" + name);
        CHECK_MSG(result.status == 2, command.name << " exits " << result.status);
        CHECK_MSG(cli::contains(result.err, where), command.name << " says '" << result.err << "', expected " << where);
        CHECK_MSG(!cli::fs::exists(out), command.name << " created --out");
        std::set<std::string> after = cli::snapshot(work);
        for (const std::string& file : after)
          if (!before.count(file) && file.find(command.name + "_" + name + ".std") == std::string::npos)
            CHECK_MSG(false, command.name << " wrote " << file);
        std::string first = result.err.substr(0, result.err.find('\n'));
        if (!first.empty()) std::cout << "   message: " << first << std::endl;
      }
    }
  });
}
