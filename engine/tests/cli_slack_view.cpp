// Slack view, setup key and option errors
#include "critical_support.h"

namespace {

struct BadInput {
  std::string name;
  std::string text;
  std::string prefix;  // the line that the message must name; empty for any line of the file
  std::string names;   // a word that the message must hold
};

// Line number that the message gives after the file name, or -1
int located_line(const std::string& message, const std::string& path) {
  size_t at = message.find(path + ":");
  if (at == std::string::npos) return -1;
  at += path.size() + 1;
  size_t end = at;
  while (end < message.size() && std::isdigit(static_cast<unsigned char>(message[end]))) ++end;
  if (end == at || end >= message.size() || message[end] != ':') return -1;
  return std::stoi(message.substr(at, end - at));
}

// Run one command on a bad file and expect status 2, a located message and no output
void expect_rejected(const std::vector<std::string>& args, const std::string& folder, const std::string& tag,
                     const std::string& path, const std::string& text, const std::string& prefix,
                     const std::string& names, const std::string& out) {
  cli::Result result = cli::run(args, folder, tag);
  std::string message = result.all();
  CHECK_MSG(result.status == 2, tag << ": exit " << result.status);
  int line = located_line(message, path);
  int lines = static_cast<int>(cli::split_lines(text).size());
  if (prefix.empty()) {
    CHECK_MSG(line >= 1 && line <= std::max(lines, 1),
              tag << ": message gives line " << line << " of a " << lines << "-line file: " << message);
  } else {
    int expected = cli::line_number(text, prefix);
    CHECK_MSG(expected > 0, tag << ": no line starts with '" << prefix << "'");
    CHECK_MSG(line == expected, tag << ": message gives line " << line << ", expected " << expected << ": " << message);
  }
  if (!names.empty()) CHECK_MSG(cli::contains(message, names), tag << ": message does not name '" << names << "'");
  CHECK_MSG(cli::files_in(out).empty() && !cli::fs::exists(out), tag << ": output written");
  for (const std::string& each : cli::split_lines(message))
    if (!cli::fields(each).empty()) {
      std::cout << "   message: " << each.substr(0, 200) << std::endl;
      break;
    }
}

std::string replace_first(std::string text, const std::string& prefix, const std::string& line) {
  std::string result = cli::replace_line(text, prefix, line);
  CHECK_MSG(!result.empty(), "no line starts with '" << prefix << "'");
  return result;
}

// The text with the first line that starts with prefix removed
std::string drop_line(const std::string& text, const std::string& prefix) {
  std::vector<std::string> lines = cli::split_lines(text), kept;
  bool dropped = false;
  for (const std::string& line : lines) {
    if (!dropped && line.compare(0, prefix.size(), prefix) == 0) {
      dropped = true;
      continue;
    }
    kept.push_back(line);
  }
  CHECK_MSG(dropped, "no line starts with '" << prefix << "'");
  return cli::join_lines(kept);
}

}  // namespace

int main() {
  return check::run("cli_slack_view", [] {
    std::string work = cli::work_dir("cli_slack_view");
    std::string home = cli::flow_home();
    critical::Block block = critical::reorder_block();
    std::string design = work + "/start.view";
    cli::write_text(design, critical::design_view(block, home));
    std::string setup = work + "/clutha.setup";
    cli::write_text(setup, critical::setup_text(1, "critical_launchers 2\n"));

    // a stitched design, its SCANDEF and a timing view for the reorder
    check::section("inputs for the reorder");
    cli::Result stitch = cli::run({"stitch", "--design", design, "--setup", setup, "--out", work + "/stitch"}, work, "stitch");
    CHECK_EQ(stitch.status, 0);
    cli::View stitched = cli::load_view(design);
    if (stitch.status != 0 || !critical::apply_file(stitched, work + "/stitch/changes.txt", "stitch")) return;
    std::string stitched_path = work + "/stitched.view";
    cli::write_text(stitched_path, cli::write_view(stitched));
    std::string scandef = work + "/stitch/scan.def";
    std::vector<cli::DefChain> segments = critical::read_scandef(scandef);
    std::string timing = work + "/stitched.timing";
    cli::write_text(timing, timing::timing_view(stitched, segments, {}, home));

    // two corners with comments and blank lines, and a record for the register, which is no scan element
    critical::SlackCorner slow = critical::reorder_slack();
    critical::SlackCorner fast{"fast", "-0.1000", slow.slack};
    fast.slack["u_core.l_reg"] = "-0.1000";
    std::string good = critical::slack_view({slow, fast});
    good = replace_first(good, "corner fast ", "# worst setup slack per corner\ncorner fast worst -0.1000\n");
    good = replace_first(good, "slack slow u_core.a_reg ", "slack slow u_core.a_reg inf\n\n   # registers");

    auto stitch_args = [&](const std::string& slack, const std::string& out) {
      return std::vector<std::string>{"stitch", "--design", design, "--setup", setup, "--slack", slack, "--out", out};
    };
    auto reorder_args = [&](const std::string& slack, const std::string& out) {
      return std::vector<std::string>{"reorder", "--design", stitched_path, "--setup", setup, "--scandef", scandef,
                                      "--timing", timing, "--slack", slack, "--out", out};
    };

    check::section("a good view is accepted");
    {
      std::string folder = work + "/good";
      cli::fs::create_directories(folder);
      cli::write_text(folder + "/slack.txt", good);
      CHECK_EQ(cli::run(stitch_args(folder + "/slack.txt", folder + "/stitch"), folder, "stitch").status, 0);
      CHECK_EQ(cli::run(reorder_args(folder + "/slack.txt", folder + "/reorder"), folder, "reorder").status, 0);
    }

    std::vector<BadInput> cases;
    cases.push_back({"wrong header", replace_first(good, "clutha-slack", "clutha-slak 1"), "clutha-slak", ""});
    cases.push_back({"wrong version", replace_first(good, "clutha-slack", "clutha-slack 2"), "clutha-slack", ""});
    cases.push_back({"unknown record", replace_first(good, "slack slow u_core.b_reg ", "slak slow u_core.b_reg 1.5000"),
                     "slak ", ""});
    cases.push_back({"corner record with a missing field", replace_first(good, "corner fast ", "corner fast worst"),
                     "corner fast", ""});
    cases.push_back({"corner record with an extra field",
                     replace_first(good, "corner fast ", "corner fast worst -0.1000 ns"), "corner fast", ""});
    cases.push_back({"corner record after slack records", good + "corner typical worst -0.5000\n", "corner typical", ""});
    cases.push_back({"repeated corner",
                     replace_first(good, "corner fast ", "corner fast worst -0.1000\ncorner slow worst -0.5000"),
                     "corner slow worst -0.5000", ""});
    cases.push_back({"worst slack that is not a number", replace_first(good, "corner fast ", "corner fast worst -0.1x"),
                     "corner fast", ""});
    cases.push_back({"slack at an undeclared corner",
                     replace_first(good, "slack fast u_core.b_reg ", "slack typical u_core.b_reg 1.5000"),
                     "slack typical", ""});
    cases.push_back({"slack of an instance that is not in the design",
                     replace_first(good, "slack fast u_core.b_reg ", "slack fast u_core.x_reg 1.5000"),
                     "slack fast u_core.x_reg", "u_core.x_reg"});
    cases.push_back({"repeated instance and corner", good + "slack fast u_core.f_reg 0.3000\n",
                     "slack fast u_core.f_reg 0.3000", "u_core.f_reg"});
    cases.push_back({"slack that is not a number",
                     replace_first(good, "slack fast u_core.b_reg ", "slack fast u_core.b_reg 1.5.0"),
                     "slack fast u_core.b_reg", ""});
    cases.push_back({"slack written as nan",
                     replace_first(good, "slack fast u_core.b_reg ", "slack fast u_core.b_reg nan"),
                     "slack fast u_core.b_reg", ""});
    cases.push_back({"slack record with a missing field",
                     replace_first(good, "slack fast u_core.b_reg ", "slack fast u_core.b_reg"),
                     "slack fast u_core.b_reg", ""});
    cases.push_back({"scan element without slack at one corner", drop_line(good, "slack fast u_core.a_reg "), "",
                     "u_core.a_reg"});
    {
      std::string text = drop_line(drop_line(good, "slack fast u_core.a_reg "), "slack slow u_core.a_reg ");
      cases.push_back({"scan element without any slack record", text, "", "u_core.a_reg"});
    }

    int index = 0;
    for (const BadInput& item : cases) {
      check::section(item.name);
      std::string folder = work + "/case" + std::to_string(index++);
      cli::fs::create_directories(folder);
      std::string path = folder + "/slack.txt";
      cli::write_text(path, item.text);
      expect_rejected(stitch_args(path, folder + "/stitch"), folder, "stitch", path, item.text, item.prefix, item.names,
                      folder + "/stitch");
      expect_rejected(reorder_args(path, folder + "/reorder"), folder, "reorder", path, item.text, item.prefix,
                      item.names, folder + "/reorder");
    }

    check::section("missing slack view");
    {
      std::string folder = work + "/missing";
      cli::fs::create_directories(folder);
      cli::Result result = cli::run(stitch_args(folder + "/absent.txt", folder + "/out"), folder, "stitch");
      CHECK_EQ(result.status, 2);
      CHECK_MSG(cli::contains(result.all(), "absent.txt"), "message does not name absent.txt");
      CHECK_MSG(!cli::fs::exists(folder + "/out"), "output written");
    }

    // holdfix and trace run cleanly, then refuse the same call with --slack
    check::section("holdfix and trace do not take --slack");
    {
      std::string folder = work + "/usage";
      cli::fs::create_directories(folder);
      std::string slack = folder + "/slack.txt";
      cli::write_text(slack, good);
      std::string links = timing::timing_view(stitched, segments, {}, home);
      for (const auto& link : timing::chain_links(segments))
        for (const char* corner : {"fast", "slow"}) links += std::string("link ") + corner + " " + cli::join(link) + " 0.3000 15.0000\n";
      std::string links_path = folder + "/links.txt";
      cli::write_text(links_path, links);
      std::vector<std::string> holdfix = {"holdfix", "--design", stitched_path, "--setup", setup, "--scandef", scandef,
                                          "--timing", links_path};
      std::vector<std::string> trace = {"trace", "--design", stitched_path, "--setup", setup, "--scandef", scandef};
      for (const auto& [name, args] : std::vector<std::pair<std::string, std::vector<std::string>>>{{"holdfix", holdfix},
                                                                                                    {"trace", trace}}) {
        std::vector<std::string> plain = args, with_slack = args;
        plain.insert(plain.end(), {"--out", folder + "/" + name + "_plain"});
        with_slack.insert(with_slack.end(), {"--slack", slack, "--out", folder + "/" + name + "_slack"});
        cli::Result accepted = cli::run(plain, folder, name + "_plain");
        CHECK_MSG(accepted.status == 0, name << " without --slack: exit " << accepted.status << "\n" << accepted.all());
        cli::Result refused = cli::run(with_slack, folder, name + "_slack");
        CHECK_MSG(refused.status == 2, name << " with --slack: exit " << refused.status);
        CHECK_MSG(cli::contains(refused.all(), "--slack"), name << ": message does not name --slack: " << refused.all());
        CHECK_MSG(!cli::fs::exists(folder + "/" + name + "_slack"), name << ": output written");
      }
    }

    // the record follows the setup's nine other records, so it is on line 10
    check::section("critical_launchers setup record");
    std::vector<std::pair<std::string, std::string>> bad_setups = {
        {"negative count", "critical_launchers -1\n"},
        {"fractional count", "critical_launchers 1.5\n"},
        {"count that is not a number", "critical_launchers many\n"},
        {"count missing", "critical_launchers\n"},
        {"extra field", "critical_launchers 2 4\n"},
        {"second record", "critical_launchers 2\ncritical_launchers 2\n"},
    };
    index = 0;
    for (const auto& [name, extra] : bad_setups) {
      check::section("setup: " + name);
      std::string folder = work + "/setup" + std::to_string(index++);
      cli::fs::create_directories(folder);
      std::string path = folder + "/clutha.setup";
      std::string text = critical::setup_text(1, extra);
      cli::write_text(path, text);
      int expected = name == "second record" ? 11 : 10;
      std::vector<std::string> args = {"stitch", "--design", design, "--setup", path, "--out", folder + "/out"};
      cli::Result result = cli::run(args, folder, "stitch");
      CHECK_MSG(result.status == 2, name << ": exit " << result.status);
      int line = located_line(result.all(), path);
      CHECK_MSG(line == expected, name << ": message gives line " << line << ", expected " << expected << ": " << result.all());
      CHECK_MSG(!cli::fs::exists(folder + "/out"), name << ": output written");
    }
    for (std::string count : {"0", "1000"}) {
      check::section("setup: count " + count + " is accepted");
      std::string folder = work + "/setup_" + count;
      cli::fs::create_directories(folder);
      cli::write_text(folder + "/clutha.setup", critical::setup_text(1, "critical_launchers " + count + "\n"));
      cli::write_text(folder + "/slack.txt", good);
      cli::Result result = cli::run({"stitch", "--design", design, "--setup", folder + "/clutha.setup", "--slack",
                                     folder + "/slack.txt", "--out", folder + "/out"},
                                    folder, "stitch");
      CHECK_EQ(result.status, 0);
    }
  });
}
