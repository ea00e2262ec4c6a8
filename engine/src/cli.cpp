// Command line
#include <iostream>
#include <stdexcept>

#include "commands.h"
#include "design.h"
#include "plan.h"
#include "session.h"

namespace clutha {

namespace {

// Bad command line: the message is followed by the usage
struct UsageError : InputError {
  using InputError::InputError;
};

const char* usage =
    "usage: clutha stitch      --design D --setup S [--slack V] --out DIR\n"
    "       clutha reorder     --design D --setup S --scandef F --timing T [--slack V] --out DIR\n"
    "       clutha holdfix     --design D --setup S --scandef F --timing T --out DIR\n"
    "       clutha trace       --design D --setup S --scandef F --out DIR\n"
    "       clutha fingerprint --design D\n"
    "       clutha --version\n";

}  // namespace

int command_fingerprint(const Options& options) {
  std::cout << design_fingerprint(options.design) << "\n";
  return 0;
}

int run_cli(int argc, char** argv) {
  if (argc < 2) {
    std::cerr << usage;
    return 2;
  }
  std::string command = argv[1];

  // Print the version
  if (command == "--version") {
    if (argc == 2) {
      std::cout << "clutha " << version << "\n";
      return 0;
    }
    std::cerr << "clutha --version: takes no other argument\n" << usage;
    return 2;
  }

  Options options;
  try {
    // Read the options
    for (int i = 2; i < argc; ++i) {
      std::string flag = argv[i];
      std::string* target = flag == "--design"    ? &options.design
                            : flag == "--setup"   ? &options.setup
                            : flag == "--scandef" ? &options.scandef
                            : flag == "--timing"  ? &options.timing
                            : flag == "--slack"   ? &options.slack
                            : flag == "--out"     ? &options.out
                                                  : nullptr;
      if (!target) throw UsageError("unknown option '" + flag + "'");
      if (i + 1 >= argc) throw UsageError("option '" + flag + "' needs a value");
      if (!target->empty()) throw UsageError("option '" + flag + "' given twice");
      *target = argv[++i];
    }

    // Check the inputs of the command
    struct Needs {
      const char* name;
      bool setup, scandef, timing, out, slack;
      int (*run)(const Options&);
    };
    static const Needs commands[] = {
        {"stitch", true, false, false, true, true, command_stitch},
        {"reorder", true, true, true, true, true, command_reorder},
        {"holdfix", true, true, true, true, false, command_holdfix},
        {"trace", true, true, false, true, false, command_trace},
        {"fingerprint", false, false, false, false, false, command_fingerprint},
    };
    const Needs* needs = nullptr;
    for (const auto& candidate : commands)
      if (command == candidate.name) needs = &candidate;
    if (!needs) throw UsageError("unknown command '" + command + "'");
    auto require = [&](bool needed, const std::string& value, const char* flag) {
      if (needed && value.empty()) throw UsageError(command + " needs " + flag);
      if (!needed && !value.empty()) throw UsageError(command + " does not take " + flag);
    };
    require(true, options.design, "--design");
    require(needs->setup, options.setup, "--setup");
    require(needs->scandef, options.scandef, "--scandef");
    require(needs->timing, options.timing, "--timing");
    require(needs->out, options.out, "--out");
    if (!needs->slack && !options.slack.empty()) throw UsageError(command + " does not take --slack");
    if (needs->out) check_output_folder(options.out);
    return needs->run(options);
  } catch (const UsageError& error) {
    std::cerr << "clutha " << command << ": " << error.what() << "\n" << usage;
    return 2;
  } catch (const InputError& error) {
    std::cerr << "clutha " << command << ": " << error.what() << "\n";
    return 2;
  } catch (const std::logic_error& error) {
    std::cerr << "clutha " << command << ": internal error: " << error.what() << "\n";
    return 3;
  } catch (const std::exception& error) {
    std::cerr << "clutha " << command << ": error: " << error.what() << "\n";
    return 3;
  }
}

}  // namespace clutha
