// Engine commands
#pragma once

#include <string>

namespace clutha {

// Major.minor; the Tcl layer refuses an engine of another major version
inline constexpr const char* version = "2.0";

struct Options {
  std::string design, setup, scandef, timing, slack, out;
};

int command_stitch(const Options& options);
int command_reorder(const Options& options);
int command_holdfix(const Options& options);
int command_trace(const Options& options);
int command_fingerprint(const Options& options);

// Parses the command line and runs one command; returns the exit status
int run_cli(int argc, char** argv);

}  // namespace clutha
