// Command inputs and outputs
#pragma once

#include <map>
#include <memory>
#include <string>
#include <vector>

#include "changes.h"
#include "classify.h"
#include "design.h"
#include "liberty.h"
#include "logic.h"
#include "plan.h"
#include "scandef.h"
#include "setup.h"
#include "trace.h"

namespace clutha {

struct Session {
  Design design;
  Setup setup;
  std::vector<CellModel> models;
  std::unique_ptr<Constants> constants;
  std::unique_ptr<Constants> functional;  // register at its reset values
  Classification classes;
  std::vector<char> tie_master;  // per master
};

// Reads and checks the design and setup, then classifies every flop
std::unique_ptr<Session> load_session(const std::string& design_path, const std::string& setup_path);

// Fails unless the scan-enable net is 1 under the shift-mode constants
void check_scan_enable(const Session& session);

// Reads a SCANDEF and checks that every element, pin and port it names exists; with loose_ends a segment may start or
// stop at an absent instance (a lockup latch the tracer will then report missing)
ScanDef load_scandef(const std::string& path, const Design& design, bool loose_ends = false);

// Runs the tracer and fails when the design does not match the SCANDEF
TraceResult require_trace(const Session& session, const ScanDef& scandef);

// Net for a lockup latch's gate: the launcher's clock-pin net or, where an edit there is refused, the first net above it
// on the clock path, up to the root's output, that has the same parity and may be changed
std::string latch_gate_net(const Session& session, const ChangeList& changes, int launcher);

// Pins of a cell that the engine adds, taken from Liberty
struct NewCell {
  std::string master;
  std::string data, enable, reset, output, input;  // whichever apply
  int64_t width = 0;                                 // DBU, from the Liberty area and the row height
  double area = 0;
};

NewCell latch_cell(const Session& session, const std::string& master);
NewCell tie_cell(const Session& session, const std::string& master);
NewCell buffer_cell(const Liberty& liberty, const std::string& master, const Design& design);

// Placement origin beside a cell, kept inside the core
Point beside(const Design& design, const Rect& box, int64_t width, int64_t offset, bool left);

// Fails unless the output folder is new or holds only files that clutha writes; true when it exists
bool check_output_folder(const std::string& folder);

// Writes every file into a hidden folder beside the output folder, then renames it into place, so that a failure
// part-way leaves the output folder as it was
void write_outputs(const std::string& folder, const std::map<std::string, std::string>& files);

}  // namespace clutha
