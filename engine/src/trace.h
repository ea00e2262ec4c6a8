// Chain tracer
#pragma once

#include <string>
#include <vector>

#include "classify.h"
#include "design.h"
#include "logic.h"
#include "scandef.h"
#include "setup.h"

namespace clutha {

struct TracedItem {
  int inst = -1;
  bool latch = false;
  std::string in_pin, out_pin;
};

struct ChainTrace {
  int port_pair = 0;
  int scandef_chain = -1;
  std::vector<TracedItem> items;  // flops and latches from scan-in to scan-out
  int flops = 0, latches = 0;
  bool traced = false;   // reached its own scan-out port
  bool matches = false;  // and agrees with the SCANDEF
  std::string last_good, pin, reason;
};

struct TraceResult {
  std::vector<ChainTrace> chains;
  std::vector<int> unchained;            // scan elements in no chain
  std::vector<std::string> problems;     // SCANDEF chains that no port reaches
  int flops = 0, longest = 0, limit = 0;  // limit = ceil(F/N) + 1
  bool balanced = false;
  bool ok = false;
};

// Follows each chain through the netlist under the shift-mode constants, then compares it with the SCANDEF
TraceResult trace_design(const Design& design, const std::vector<CellModel>& models, const Constants& constants,
                         const Constants& functional, const Setup& setup, const Classification& classes, const ScanDef& scandef);

// First failure of a trace, for messages
std::string first_failure(const Design& design, const Setup& setup, const TraceResult& result);

}  // namespace clutha
