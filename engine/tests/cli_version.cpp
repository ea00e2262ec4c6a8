// Version option
#include <regex>

#include "cli.h"

// Version that the Tcl layer declares, from its "variable version" line
static std::string tcl_version() {
  std::string text = cli::read_text(cli::source_root() + "/tcl/clutha.tcl");
  std::smatch match;
  static const std::regex line(R"(\n\s*variable version (\S+)\n)");
  if (!std::regex_search(text, match, line)) return "";
  return match[1];
}

int main() {
  return check::run("cli_version", [] {
    std::string work = cli::work_dir("cli_version");

    check::section("--version prints the name and version");
    cli::Result result = cli::run({"--version"}, work, "version");
    CHECK_EQ(result.status, 0);
    CHECK_EQ(result.out, std::string("clutha 2.0\n"));
    CHECK_MSG(result.err.empty(), "standard error: " << result.err);

    check::section("the Tcl layer declares the same version");
    std::string declared = tcl_version();
    CHECK_MSG(!declared.empty(), "no 'variable version' line in tcl/clutha.tcl");
    CHECK_EQ("clutha " + declared + "\n", result.out);

    check::section("--version with another argument is bad input");
    result = cli::run({"--version", "stitch"}, work, "version_extra");
    CHECK_EQ(result.status, 2);
    CHECK_MSG(result.out.empty(), "standard output: " << result.out);
    CHECK_MSG(cli::contains(result.err, "usage:"), "no usage in: " << result.err);

    check::section("--version is not an option of a command");
    result = cli::run({"stitch", "--version"}, work, "command_version");
    CHECK_EQ(result.status, 2);
    CHECK_MSG(cli::contains(result.err, "unknown option '--version'"), "message: " << result.err);

    check::section("the usage lists --version");
    result = cli::run({}, work, "usage");
    CHECK_EQ(result.status, 2);
    CHECK_MSG(cli::contains(result.err, "clutha --version"), "usage: " << result.err);
  });
}
