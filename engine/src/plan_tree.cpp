// Spanning tree of a net
#include <cstdlib>
#include <limits>

#include "plan.h"

namespace clutha {

std::vector<Wire> spanning_tree(Point driver, const std::vector<Point>& sinks) {
  std::vector<Point> pins = {driver};
  pins.insert(pins.end(), sinks.begin(), sinks.end());
  size_t count = pins.size();
  auto distance = [&](size_t a, size_t b) { return std::llabs(pins[a].x - pins[b].x) + std::llabs(pins[a].y - pins[b].y); };

  // Grow the tree from the driver (Prim), the lower index winning a tie
  std::vector<char> joined(count, 0);
  std::vector<long long> reach(count, std::numeric_limits<long long>::max());
  std::vector<size_t> parent(count, 0);
  std::vector<Wire> tree = {{driver, driver}};
  reach[0] = 0;
  for (size_t step = 0; step < count; ++step) {
    size_t next = count;
    for (size_t i = 0; i < count; ++i)
      if (!joined[i] && (next == count || reach[i] < reach[next])) next = i;
    joined[next] = 1;
    if (next != 0) {
      Point from = pins[parent[next]], to = pins[next];
      Point corner{to.x, from.y};
      if (corner.x != from.x) tree.push_back({from, corner});
      if (corner.y != to.y) tree.push_back({corner, to});
    }
    for (size_t i = 0; i < count; ++i)
      if (!joined[i] && distance(next, i) < reach[i]) {
        reach[i] = distance(next, i);
        parent[i] = next;
      }
  }
  return tree;
}

}  // namespace clutha
