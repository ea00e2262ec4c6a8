// Flop classification and clock tracing
#pragma once

#include <map>
#include <string>
#include <vector>

#include "design.h"
#include "logic.h"
#include "setup.h"

namespace clutha {

struct ClockTrace {
  bool ok = false;
  int inversions = 0;  // from the sequential clock pin to the test clock port
  std::string domain;  // the root's functional name, before names are made unique
  bool gated_name = false;  // that name lies behind a clock gate
  int mux_inst = -1;   // root: the test-clock mux nearest the clock pin, or -1 for the test clock itself
  std::string block_pin;    // inst/pin where the trace stopped
  std::string reason;
  std::vector<int> cells;   // cells passed, from the flop towards the port
  std::vector<int> nets;            // nets from the clock pin up to the root's output
  std::vector<int> net_inversions;  // inversions between the clock pin and each of those nets
};

// Follows a clock pin back to the test clock under the shift-mode constants. The root is the first cell on the way
// that takes another input in functional mode.
ClockTrace trace_clock(const Design& design, const std::vector<CellModel>& models, const Constants& constants,
                       const Constants& functional, int test_clock_port, int inst, int clock_pin);

// Checks that clear and preset of a sequential cell are inactive; returns an empty string when they are
std::string async_problem(const Design& design, const std::vector<CellModel>& models, const Constants& constants, int inst,
                          std::string& block_pin);

enum class FlopKind { ScanElement, LeftOut, DontTouch, Register, NonScan, Latch };

struct FlopInfo {
  int inst = -1;
  FlopKind kind = FlopKind::NonScan;
  bool scan_cell = false;
  Edge edge = Edge::Rise;
  std::string domain;
  int root = -1;                  // test-clock mux of the domain, -1 for the test clock
  std::string block_pin, reason;  // for a flop left out
};

struct Classification {
  std::vector<FlopInfo> flops;   // every sequential instance, by instance order
  std::vector<int> elements;     // indices into flops of the scan elements, sorted by instance name
  std::vector<int> left_out;     // scan cells that fail the shift proof, sorted by instance name
  std::vector<int> flop_of;      // per instance: index into flops, or -1
  std::vector<std::string> domains;  // sorted
  std::map<int, std::string> root_domains;  // domain name of each root
  int dont_touch = 0, register_members = 0, non_scan = 0, latches = 0;
};

// Fails with an input error when two roots cannot be given distinct names
Classification classify(const Design& design, const std::vector<CellModel>& models, const Constants& constants,
                        const Constants& functional, const Setup& setup);

// Domain name of a clock trace's root, for messages
std::string root_domain(const Design& design, const Classification& classes, const ClockTrace& trace);

std::string edge_name(Edge edge);

}  // namespace clutha
