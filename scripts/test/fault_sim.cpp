// Three-valued pattern and stuck-at fault simulator

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <queue>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

namespace {

enum Op { INPUT, X, CONST0, CONST1, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX };

const char *op_names[] = {"INPUT", "X", "CONST0", "CONST1", "BUF", "NOT", "AND", "NAND",
                          "OR", "NOR", "XOR", "XNOR", "MUX"};

// Each value holds 64 patterns: a bit of one is set where the value is 1, a bit of zero where it
// is 0, and neither where it is unknown.
struct Value {
  uint64_t one;
  uint64_t zero;
};

struct Network {
  std::vector<uint8_t> ops;
  std::vector<uint32_t> first;
  std::vector<uint32_t> fanins;
  std::vector<uint32_t> fanout_first;
  std::vector<uint32_t> fanouts;
  std::vector<uint32_t> inputs;
  std::vector<uint32_t> observed;
  std::vector<int32_t> observed_index;
  size_t size() const { return ops.size(); }
};

// A stuck-at fault holds all its nodes at one value. A forced set, read from a line that begins
// with F, gives each node its own value, 0, 1 or X.
struct Fault {
  std::vector<uint32_t> nodes;
  std::vector<Value> values;
  int value;
};

[[noreturn]] void fail(const std::string &message) {
  std::fprintf(stderr, "fault_sim: FAIL, %s\n", message.c_str());
  std::exit(1);
}

int op_code(const std::string &name) {
  for (int code = 0; code <= MUX; ++code)
    if (name == op_names[code]) return code;
  fail("unknown operator " + name);
}

Network read_network(const std::string &path) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  Network network;
  std::string word;
  size_t count;
  in >> word >> count;
  if (word != "nodes") fail(path + ": no node count");
  network.first.push_back(0);
  for (size_t node = 0; node < count; ++node) {
    size_t fanin_count;
    in >> word >> fanin_count;
    if (!in) fail(path + ": cut off at node " + std::to_string(node));
    network.ops.push_back(static_cast<uint8_t>(op_code(word)));
    for (size_t i = 0; i < fanin_count; ++i) {
      uint32_t fanin;
      in >> fanin;
      if (fanin >= node) fail(path + ": node " + std::to_string(node) + " is not in order");
      network.fanins.push_back(fanin);
    }
    network.first.push_back(static_cast<uint32_t>(network.fanins.size()));
  }
  in >> word >> count;
  if (word != "inputs") fail(path + ": no input list");
  network.inputs.resize(count);
  for (auto &node : network.inputs) in >> node;
  in >> word >> count;
  if (word != "observed") fail(path + ": no observed list");
  network.observed.resize(count);
  for (auto &node : network.observed) in >> node;
  if (!in) fail(path + ": cut off");

  std::vector<uint32_t> counts(network.size() + 1, 0);
  for (uint32_t fanin : network.fanins) counts[fanin + 1]++;
  for (size_t node = 0; node < network.size(); ++node) counts[node + 1] += counts[node];
  network.fanout_first = counts;
  network.fanouts.resize(network.fanins.size());
  std::vector<uint32_t> fill(counts.begin(), counts.end() - 1);
  for (uint32_t node = 0; node < network.size(); ++node)
    for (uint32_t i = network.first[node]; i < network.first[node + 1]; ++i)
      network.fanouts[fill[network.fanins[i]]++] = node;
  network.observed_index.assign(network.size(), -1);
  for (size_t i = 0; i < network.observed.size(); ++i) network.observed_index[network.observed[i]] = static_cast<int32_t>(i);
  return network;
}

std::vector<std::string> read_lines(const std::string &path) {
  std::ifstream in(path);
  if (!in) fail("cannot read " + path);
  std::vector<std::string> lines;
  std::string line;
  while (std::getline(in, line))
    if (!line.empty()) lines.push_back(line);
  return lines;
}

std::vector<Fault> read_faults(const std::string &path) {
  std::vector<Fault> faults;
  for (const auto &line : read_lines(path)) {
    std::istringstream fields(line);
    Fault fault;
    size_t count;
    if (line[0] == 'F') {
      std::string mark;
      fields >> mark >> count;
      fault.value = -1;
      for (size_t i = 0; i < count; ++i) {
        uint32_t node;
        char value;
        fields >> node >> value;
        if (!fields || (value != '0' && value != '1' && value != 'X')) fail(path + ": bad forced line " + line);
        fault.nodes.push_back(node);
        fault.values.push_back(value == '1' ? Value{~0ULL, 0} : value == '0' ? Value{0, ~0ULL} : Value{0, 0});
      }
    } else {
      fields >> fault.value >> count;
      fault.nodes.resize(count);
      for (auto &node : fault.nodes) fields >> node;
      if (!fields || (fault.value != 0 && fault.value != 1)) fail(path + ": bad fault line " + line);
      fault.values.assign(count, fault.value ? Value{~0ULL, 0} : Value{0, ~0ULL});
    }
    faults.push_back(fault);
  }
  return faults;
}

inline Value evaluate(const Network &network, uint32_t node, const Value *values) {
  const uint32_t *in = &network.fanins[network.first[node]];
  const uint32_t count = network.first[node + 1] - network.first[node];
  Value result{0, 0};
  switch (network.ops[node]) {
    case CONST0:
      return {0, ~0ULL};
    case CONST1:
      return {~0ULL, 0};
    case X:
    case INPUT:
      return values[node];
    case BUF:
      return values[in[0]];
    case NOT:
      return {values[in[0]].zero, values[in[0]].one};
    case AND:
    case NAND:
      result = {~0ULL, 0};
      for (uint32_t i = 0; i < count; ++i) {
        result.one &= values[in[i]].one;
        result.zero |= values[in[i]].zero;
      }
      return network.ops[node] == AND ? result : Value{result.zero, result.one};
    case OR:
    case NOR:
      result = {0, ~0ULL};
      for (uint32_t i = 0; i < count; ++i) {
        result.one |= values[in[i]].one;
        result.zero &= values[in[i]].zero;
      }
      return network.ops[node] == OR ? result : Value{result.zero, result.one};
    case XOR:
    case XNOR:
      result = values[in[0]];
      for (uint32_t i = 1; i < count; ++i) {
        const Value b = values[in[i]];
        result = {(result.one & b.zero) | (result.zero & b.one), (result.one & b.one) | (result.zero & b.zero)};
      }
      return network.ops[node] == XOR ? result : Value{result.zero, result.one};
    case MUX: {
      // the kit's multiplexer gives a known value for an unknown select when both data inputs agree
      const Value a = values[in[0]], b = values[in[1]], s = values[in[2]];
      return {(s.zero & a.one) | (s.one & b.one) | (a.one & b.one),
              (s.zero & a.zero) | (s.one & b.zero) | (a.zero & b.zero)};
    }
  }
  fail("bad operator");
}

// Patterns of one block of 64, with the unused bits unknown
void load_block(const Network &network, const std::vector<std::string> &patterns, size_t start,
                std::vector<Value> &values) {
  for (auto &value : values) value = {0, 0};
  const size_t end = std::min(patterns.size(), start + 64);
  for (size_t p = start; p < end; ++p) {
    const std::string &pattern = patterns[p];
    if (pattern.size() != network.inputs.size())
      fail("pattern " + std::to_string(p) + " has " + std::to_string(pattern.size()) + " bits, not " +
           std::to_string(network.inputs.size()));
    const uint64_t bit = 1ULL << (p - start);
    for (size_t i = 0; i < pattern.size(); ++i) {
      Value &value = values[network.inputs[i]];
      if (pattern[i] == '1')
        value.one |= bit;
      else if (pattern[i] == '0')
        value.zero |= bit;
      else if (pattern[i] != 'X')
        fail("pattern " + std::to_string(p) + " has the character " + pattern.substr(i, 1));
    }
  }
}

void simulate(const Network &network, std::vector<Value> &values) {
  for (uint32_t node = 0; node < network.size(); ++node)
    if (network.ops[node] != INPUT && network.ops[node] != X) values[node] = evaluate(network, node, values.data());
}

// Faulty values of one fault, kept by a stamp so that nothing needs clearing between faults
struct Scratch {
  std::vector<Value> faulty;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  uint32_t epoch = 0;
  std::priority_queue<uint32_t, std::vector<uint32_t>, std::greater<uint32_t>> heap;
  explicit Scratch(size_t size) : faulty(size), stamp(size, 0), queued(size, 0) {}
};

// Event-driven propagation of one fault through one block of patterns. Calls visit with every
// observed node whose faulty value differs from the good one in a valid pattern.
template <typename Visit>
void propagate(const Network &network, const std::vector<Value> &good, const Fault &fault, uint64_t valid,
               Scratch &scratch, Visit visit) {
  const uint32_t epoch = ++scratch.epoch;
  std::vector<Value> &faulty = scratch.faulty;
  auto differs = [&](uint32_t node, const Value &value) {
    return ((good[node].one ^ value.one) | (good[node].zero ^ value.zero)) & valid;
  };
  auto observe = [&](uint32_t node, const Value &value) {
    if (network.observed_index[node] >= 0) visit(node, value);
  };
  auto push_fanouts = [&](uint32_t node) {
    for (uint32_t i = network.fanout_first[node]; i < network.fanout_first[node + 1]; ++i) {
      const uint32_t next = network.fanouts[i];
      if (scratch.queued[next] != epoch) {
        scratch.queued[next] = epoch;
        scratch.heap.push(next);
      }
    }
  };
  for (size_t i = 0; i < fault.nodes.size(); ++i) {
    faulty[fault.nodes[i]] = fault.values[i];
    scratch.stamp[fault.nodes[i]] = epoch;
    scratch.queued[fault.nodes[i]] = epoch;
  }
  for (size_t i = 0; i < fault.nodes.size(); ++i) {
    if (differs(fault.nodes[i], fault.values[i])) {
      observe(fault.nodes[i], fault.values[i]);
      push_fanouts(fault.nodes[i]);
    }
  }
  // values of fanins that the fault did not reach are the good ones
  std::vector<Value> local(8);
  while (!scratch.heap.empty()) {
    const uint32_t node = scratch.heap.top();
    scratch.heap.pop();
    const uint32_t begin = network.first[node], end = network.first[node + 1];
    Value result;
    {
      const uint32_t count = end - begin;
      if (local.size() < count) local.resize(count);
      for (uint32_t i = 0; i < count; ++i) {
        const uint32_t fanin = network.fanins[begin + i];
        local[i] = scratch.stamp[fanin] == epoch ? faulty[fanin] : good[fanin];
      }
      const uint8_t op = network.ops[node];
      switch (op) {
        case BUF:
          result = local[0];
          break;
        case NOT:
          result = {local[0].zero, local[0].one};
          break;
        case AND:
        case NAND:
          result = {~0ULL, 0};
          for (uint32_t i = 0; i < count; ++i) {
            result.one &= local[i].one;
            result.zero |= local[i].zero;
          }
          if (op == NAND) result = {result.zero, result.one};
          break;
        case OR:
        case NOR:
          result = {0, ~0ULL};
          for (uint32_t i = 0; i < count; ++i) {
            result.one |= local[i].one;
            result.zero &= local[i].zero;
          }
          if (op == NOR) result = {result.zero, result.one};
          break;
        case XOR:
        case XNOR:
          result = local[0];
          for (uint32_t i = 1; i < count; ++i) {
            const Value b = local[i];
            result = {(result.one & b.zero) | (result.zero & b.one), (result.one & b.one) | (result.zero & b.zero)};
          }
          if (op == XNOR) result = {result.zero, result.one};
          break;
        case MUX: {
          const Value a = local[0], b = local[1], s = local[2];
          result = {(s.zero & a.one) | (s.one & b.one) | (a.one & b.one),
                    (s.zero & a.zero) | (s.one & b.zero) | (a.zero & b.zero)};
          break;
        }
        default:
          result = good[node];
      }
    }
    if (!differs(node, result)) continue;
    faulty[node] = result;
    scratch.stamp[node] = epoch;
    observe(node, result);
    push_fanouts(node);
  }
}

// Patterns of a block that detect a fault, with the observed point that shows the first of them
uint64_t detect(const Network &network, const std::vector<Value> &good, const Fault &fault, uint64_t valid,
                Scratch &scratch, int32_t *point) {
  uint64_t detected = 0;
  propagate(network, good, fault, valid, scratch, [&](uint32_t node, const Value &value) {
    const uint64_t seen = ((good[node].one & value.zero) | (good[node].zero & value.one)) & valid;
    if (seen && (!detected || __builtin_ctzll(seen) < __builtin_ctzll(detected))) *point = network.observed_index[node];
    detected |= seen;
  });
  return detected;
}

void write_expected(const Network &network, const std::vector<std::string> &patterns, const std::string &path) {
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  std::vector<Value> values(network.size());
  std::vector<std::string> lines;
  for (size_t start = 0; start < patterns.size(); start += 64) {
    load_block(network, patterns, start, values);
    simulate(network, values);
    const size_t end = std::min(patterns.size(), start + 64);
    for (size_t p = start; p < end; ++p) {
      const uint64_t bit = 1ULL << (p - start);
      std::string line(network.observed.size(), 'X');
      for (size_t i = 0; i < network.observed.size(); ++i) {
        const Value &value = values[network.observed[i]];
        if (value.one & bit) line[i] = '1';
        else if (value.zero & bit) line[i] = '0';
      }
      out << line << '\n';
    }
  }
}

// First detecting pattern of every fault, or -1, in pattern order, with the number of patterns of its
// block that detect it and the point that shows it. A fault is dropped once detected.
void grade(const Network &network, const std::vector<std::string> &patterns, const std::vector<Fault> &faults,
           int threads, const std::string &path) {
  std::vector<int64_t> first(faults.size(), -1);
  std::vector<int32_t> where(faults.size(), -1);
  std::vector<int> count(faults.size(), 0);
  std::vector<Value> good(network.size());
  std::vector<uint32_t> active(faults.size());
  for (uint32_t i = 0; i < faults.size(); ++i) active[i] = i;
  std::vector<Scratch> scratch;
  for (int t = 0; t < threads; ++t) scratch.emplace_back(network.size());
  for (size_t start = 0; start < patterns.size() && !active.empty(); start += 64) {
    load_block(network, patterns, start, good);
    simulate(network, good);
    const size_t end = std::min(patterns.size(), start + 64);
    const uint64_t valid = end - start == 64 ? ~0ULL : ((1ULL << (end - start)) - 1);
    auto work = [&](int thread) {
      for (size_t k = thread; k < active.size(); k += threads) {
        const uint32_t f = active[k];
        int32_t point = -1;
        const uint64_t detected = detect(network, good, faults[f], valid, scratch[thread], &point);
        if (detected) {
          if (first[f] < 0) {
            first[f] = static_cast<int64_t>(start) + __builtin_ctzll(detected);
            where[f] = point;
          }
          count[f] += __builtin_popcountll(detected);
        }
      }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
    work(0);
    for (auto &thread : pool) thread.join();
    std::vector<uint32_t> still;
    for (uint32_t f : active)
      if (count[f] == 0) still.push_back(f);
    active.swap(still);
    if ((start / 64) % 16 == 0)
      std::fprintf(stderr, "fault_sim: %zu of %zu patterns, %zu faults left\n", end, patterns.size(), active.size());
  }
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  for (size_t f = 0; f < faults.size(); ++f) out << first[f] << ' ' << count[f] << ' ' << where[f] << '\n';
}

// Detection of one fault at one observed point, following only nodes in a cone
uint64_t detect_at(const Network &network, std::vector<Value> &good, const Fault &fault, uint32_t target,
                   const std::vector<uint32_t> &in_cone, uint32_t cone_mark, Scratch &scratch) {
  const uint32_t epoch = ++scratch.epoch;
  auto &faulty = scratch.faulty;
  for (size_t i = 0; i < fault.nodes.size(); ++i) {
    faulty[fault.nodes[i]] = fault.values[i];
    scratch.stamp[fault.nodes[i]] = epoch;
    scratch.queued[fault.nodes[i]] = epoch;
  }
  auto push_fanouts = [&](uint32_t node) {
    for (uint32_t i = network.fanout_first[node]; i < network.fanout_first[node + 1]; ++i) {
      const uint32_t next = network.fanouts[i];
      if (in_cone[next] == cone_mark && scratch.queued[next] != epoch) {
        scratch.queued[next] = epoch;
        scratch.heap.push(next);
      }
    }
  };
  for (uint32_t node : fault.nodes)
    if (in_cone[node] == cone_mark) push_fanouts(node);
  while (!scratch.heap.empty()) {
    const uint32_t node = scratch.heap.top();
    scratch.heap.pop();
    const uint32_t begin = network.first[node], count = network.first[node + 1] - begin;
    // evaluate the node with the faulty fanin values put in for a moment
    Value saved[16];
    const uint32_t *fanins = &network.fanins[begin];
    if (count > 16) fail("a node with more than 16 inputs");
    for (uint32_t i = 0; i < count; ++i) saved[i] = good[fanins[i]];
    for (uint32_t i = 0; i < count; ++i)
      if (scratch.stamp[fanins[i]] == epoch) good[fanins[i]] = faulty[fanins[i]];
    const Value result = evaluate(network, node, good.data());
    for (uint32_t i = 0; i < count; ++i) good[fanins[i]] = saved[i];
    if (result.one == good[node].one && result.zero == good[node].zero) continue;
    faulty[node] = result;
    scratch.stamp[node] = epoch;
    push_fanouts(node);
  }
  if (scratch.stamp[target] != epoch) return 0;
  return (good[target].one & faulty[target].zero) | (good[target].zero & faulty[target].one);
}

// Inputs that a pattern needs: every input is made unknown where the faults that the pattern must
// detect are still detected at their points, tried in blocks on 64 copies of the pattern at once
void reduce(const Network &network, std::vector<std::string> &patterns, const std::vector<Fault> &faults,
            const std::vector<std::vector<std::pair<uint32_t, uint32_t>>> &targets, const std::string &free_mask,
            int threads) {
  std::vector<int32_t> position(network.size(), -1);
  for (size_t i = 0; i < network.inputs.size(); ++i) position[network.inputs[i]] = static_cast<int32_t>(i);
  auto work = [&](int thread) {
    Scratch scratch(network.size());
    std::vector<Value> values(network.size());
    std::vector<uint32_t> in_cone(network.size(), 0);
    uint32_t mark = 0;
    for (size_t p = thread; p < patterns.size(); p += threads) {
      if (targets[p].empty()) continue;
      ++mark;
      std::vector<uint32_t> cone, pending;
      for (const auto &target : targets[p]) pending.push_back(network.observed[target.second]);
      while (!pending.empty()) {
        const uint32_t node = pending.back();
        pending.pop_back();
        if (in_cone[node] == mark) continue;
        in_cone[node] = mark;
        cone.push_back(node);
        for (uint32_t i = network.first[node]; i < network.first[node + 1]; ++i) pending.push_back(network.fanins[i]);
      }
      std::sort(cone.begin(), cone.end());
      std::string &pattern = patterns[p];
      std::vector<uint32_t> needed;
      for (size_t i = 0; i < pattern.size(); ++i)
        if (free_mask[i] == '1' && in_cone[network.inputs[i]] != mark) pattern[i] = 'X';
      for (uint32_t node : cone)
        if (position[node] >= 0 && free_mask[position[node]] == '1') needed.push_back(static_cast<uint32_t>(position[node]));

      // try each lane with its own inputs made unknown, and return the lanes that still detect all
      auto trial = [&](const std::vector<std::vector<uint32_t>> &lanes) {
        for (uint32_t node : cone) values[node] = {0, 0};
        for (uint32_t node : cone) {
          if (position[node] < 0) continue;
          const char bit = pattern[position[node]];
          if (bit == '1') values[node] = {~0ULL, 0};
          else if (bit == '0') values[node] = {0, ~0ULL};
        }
        for (size_t lane = 0; lane < lanes.size(); ++lane)
          for (uint32_t index : lanes[lane]) {
            Value &value = values[network.inputs[index]];
            value.one &= ~(1ULL << lane);
            value.zero &= ~(1ULL << lane);
          }
        for (uint32_t node : cone)
          if (network.ops[node] != INPUT && network.ops[node] != X) values[node] = evaluate(network, node, values.data());
        uint64_t kept = lanes.size() == 64 ? ~0ULL : ((1ULL << lanes.size()) - 1);
        for (const auto &target : targets[p]) {
          kept &= detect_at(network, values, faults[target.first], network.observed[target.second], in_cone, mark, scratch);
          if (!kept) break;
        }
        return kept;
      };

      size_t block = std::max<size_t>(1, needed.size() / 64);
      while (!needed.empty()) {
        for (size_t first = 0; first < needed.size(); first += 64 * block) {
          std::vector<std::vector<uint32_t>> lanes;
          for (size_t start = first; start < needed.size() && lanes.size() < 64; start += block)
            lanes.emplace_back(needed.begin() + start, needed.begin() + std::min(needed.size(), start + block));
          const uint64_t kept = trial(lanes);

          // accept the blocks that pass alone, as long as they also pass together
          std::vector<std::vector<uint32_t>> passing;
          for (size_t lane = 0; lane < lanes.size(); ++lane)
            if (kept >> lane & 1) passing.push_back(lanes[lane]);
          while (!passing.empty()) {
            std::vector<std::vector<uint32_t>> prefixes;
            std::vector<uint32_t> together;
            for (size_t i = 0; i < passing.size() && i < 64; ++i) {
              together.insert(together.end(), passing[i].begin(), passing[i].end());
              prefixes.push_back(together);
            }
            const uint64_t fine = trial(prefixes);
            size_t longest = 0;
            while (longest < prefixes.size() && (fine >> longest & 1)) ++longest;
            if (longest > 0)
              for (uint32_t index : prefixes[longest - 1]) pattern[index] = 'X';
            passing.erase(passing.begin(), passing.begin() + static_cast<long>(std::max<size_t>(longest, 1)));
          }
        }
        std::vector<uint32_t> still;
        for (uint32_t index : needed)
          if (pattern[index] != 'X') still.push_back(index);
        needed.swap(still);
        if (block == 1) break;
        block = std::max<size_t>(1, block / 4);
      }
    }
  };
  std::vector<std::thread> pool;
  for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
  work(0);
  for (auto &thread : pool) thread.join();
}


char value_char(const Value &value, uint64_t bit) {
  return (value.one & bit) ? '1' : (value.zero & bit) ? '0' : 'X';
}

// Run every fault on every block of patterns, with visit(fault, block start, good values, node, faulty value)
// called for each observed node that the fault changes
template <typename Visit>
void run_all(const Network &network, const std::vector<std::string> &patterns, const std::vector<Fault> &faults,
             int threads, Visit visit) {
  std::vector<Value> good(network.size());
  std::vector<Scratch> scratch;
  for (int t = 0; t < threads; ++t) scratch.emplace_back(network.size());
  for (size_t start = 0; start < patterns.size(); start += 64) {
    load_block(network, patterns, start, good);
    simulate(network, good);
    const size_t end = std::min(patterns.size(), start + 64);
    const uint64_t valid = end - start == 64 ? ~0ULL : ((1ULL << (end - start)) - 1);
    auto work = [&](int thread) {
      for (size_t f = thread; f < faults.size(); f += threads)
        propagate(network, good, faults[f], valid, scratch[thread], [&](uint32_t node, const Value &value) {
          visit(f, start, valid, good, node, value);
        });
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
    work(0);
    for (auto &thread : pool) thread.join();
    if ((start / 64) % 16 == 0)
      std::fprintf(stderr, "fault_sim: %zu of %zu patterns\n", end, patterns.size());
  }
}

// Every observed value that a fault changes, unknown included: fault, pattern, point and faulty value a line
void effects(const Network &network, const std::vector<std::string> &patterns, const std::vector<Fault> &faults,
             int threads, const std::string &path) {
  struct Change {
    uint32_t pattern;
    uint32_t point;
    char value;
  };
  std::vector<std::vector<Change>> changes(faults.size());
  run_all(network, patterns, faults, threads,
          [&](size_t f, size_t start, uint64_t valid, const std::vector<Value> &good, uint32_t node, const Value &value) {
            uint64_t differ = ((good[node].one ^ value.one) | (good[node].zero ^ value.zero)) & valid;
            while (differ) {
              const int lane = __builtin_ctzll(differ);
              differ &= differ - 1;
              changes[f].push_back({static_cast<uint32_t>(start + lane),
                                    static_cast<uint32_t>(network.observed_index[node]), value_char(value, 1ULL << lane)});
            }
          });
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  for (size_t f = 0; f < faults.size(); ++f) {
    std::sort(changes[f].begin(), changes[f].end(), [](const Change &a, const Change &b) {
      return a.pattern != b.pattern ? a.pattern < b.pattern : a.point < b.point;
    });
    for (const auto &change : changes[f]) out << f << ' ' << change.pattern << ' ' << change.point << ' ' << change.value << '\n';
  }
}

// For every observed point that a fault changes: the first pattern that changes it, its faulty value
// there, and the first pattern where good and faulty values are known and differ, or -1
void first_changes(const Network &network, const std::vector<std::string> &patterns, const std::vector<Fault> &faults,
                   int threads, const std::string &path) {
  struct First {
    int64_t any;
    char value;
    int64_t known;
  };
  std::vector<std::vector<std::pair<uint32_t, First>>> firsts(faults.size());
  run_all(network, patterns, faults, threads,
          [&](size_t f, size_t start, uint64_t valid, const std::vector<Value> &good, uint32_t node, const Value &value) {
            const uint64_t differ = ((good[node].one ^ value.one) | (good[node].zero ^ value.zero)) & valid;
            const uint64_t known = ((good[node].one & value.zero) | (good[node].zero & value.one)) & valid;
            const uint32_t point = static_cast<uint32_t>(network.observed_index[node]);
            auto &list = firsts[f];
            auto found = std::find_if(list.begin(), list.end(), [&](const auto &item) { return item.first == point; });
            if (found == list.end()) {
              const int lane = __builtin_ctzll(differ);
              list.push_back({point, {static_cast<int64_t>(start + lane), value_char(value, 1ULL << lane), -1}});
              found = list.end() - 1;
            }
            if (known && found->second.known < 0) found->second.known = static_cast<int64_t>(start + __builtin_ctzll(known));
          });
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  for (size_t f = 0; f < faults.size(); ++f) {
    std::sort(firsts[f].begin(), firsts[f].end(), [](const auto &a, const auto &b) { return a.first < b.first; });
    for (const auto &[point, first] : firsts[f])
      out << f << ' ' << point << ' ' << first.any << ' ' << first.value << ' ' << first.known << '\n';
  }
}

// A flop run period by period: its output and the elements after it in its chain hold what it took
// some periods earlier, and the value that it takes in each period is simulated with these forced
struct Shadow {
  uint32_t target;
  std::vector<std::pair<uint32_t, Value>> fixed;
  std::vector<uint32_t> nodes;
  std::vector<uint32_t> lags;
  std::vector<uint8_t> inversions;
  char start;
};

std::vector<Shadow> read_shadows(const std::string &path, const Network &network) {
  std::vector<Shadow> shadows;
  for (const auto &line : read_lines(path)) {
    std::istringstream fields(line);
    Shadow shadow;
    size_t point, fixed, lagged;
    fields >> shadow.start >> point >> fixed;
    if (!fields || point >= network.observed.size()) fail(path + ": bad shadow line " + line);
    shadow.target = network.observed[point];
    for (size_t i = 0; i < fixed; ++i) {
      uint32_t node;
      char value;
      fields >> node >> value;
      shadow.fixed.emplace_back(node, value == '1' ? Value{~0ULL, 0} : value == '0' ? Value{0, ~0ULL} : Value{0, 0});
    }
    fields >> lagged;
    for (size_t i = 0; i < lagged; ++i) {
      uint32_t node, lag, inversion;
      fields >> node >> lag >> inversion;
      shadow.nodes.push_back(node);
      shadow.lags.push_back(lag);
      shadow.inversions.push_back(static_cast<uint8_t>(inversion));
    }
    if (!fields) fail(path + ": bad shadow line " + line);
    for (const auto &item : shadow.fixed)
      if (item.first >= network.size()) fail(path + ": node outside the network");
    for (uint32_t node : shadow.nodes)
      if (node >= network.size()) fail(path + ": node outside the network");
    shadows.push_back(shadow);
  }
  return shadows;
}

// Value of the target in one pattern with the forced values, following only nodes of its cone
char forced_value(const Network &network, std::vector<Value> &good, const std::vector<std::pair<uint32_t, Value>> &forced,
                  uint32_t target, const std::vector<uint32_t> &in_cone, uint32_t mark, Scratch &scratch, uint64_t bit) {
  const uint32_t epoch = ++scratch.epoch;
  auto &faulty = scratch.faulty;
  for (const auto &[node, value] : forced) {
    faulty[node] = value;
    scratch.stamp[node] = epoch;
    scratch.queued[node] = epoch;
  }
  auto push_fanouts = [&](uint32_t node) {
    for (uint32_t i = network.fanout_first[node]; i < network.fanout_first[node + 1]; ++i) {
      const uint32_t next = network.fanouts[i];
      if (in_cone[next] == mark && scratch.queued[next] != epoch) {
        scratch.queued[next] = epoch;
        scratch.heap.push(next);
      }
    }
  };
  for (const auto &item : forced)
    if (in_cone[item.first] == mark) push_fanouts(item.first);
  while (!scratch.heap.empty()) {
    const uint32_t node = scratch.heap.top();
    scratch.heap.pop();
    const uint32_t begin = network.first[node], count = network.first[node + 1] - begin;
    Value saved[16];
    const uint32_t *fanins = &network.fanins[begin];
    if (count > 16) fail("a node with more than 16 inputs");
    for (uint32_t i = 0; i < count; ++i) saved[i] = good[fanins[i]];
    for (uint32_t i = 0; i < count; ++i)
      if (scratch.stamp[fanins[i]] == epoch) good[fanins[i]] = faulty[fanins[i]];
    const Value result = evaluate(network, node, good.data());
    for (uint32_t i = 0; i < count; ++i) good[fanins[i]] = saved[i];
    faulty[node] = result;
    scratch.stamp[node] = epoch;
    push_fanouts(node);
  }
  const Value &value = scratch.stamp[target] == epoch ? faulty[target] : good[target];
  return value_char(value, bit);
}

// The value that each shadowed flop takes in every pattern, one string a flop
void shadow(const Network &network, const std::vector<std::string> &patterns, const std::vector<Shadow> &shadows,
            int threads, const std::string &path) {
  std::vector<std::string> taken(shadows.size(), std::string(patterns.size(), 'X'));
  std::vector<Value> good(network.size());
  for (size_t start = 0; start < patterns.size(); start += 64) {
    load_block(network, patterns, start, good);
    simulate(network, good);
    const size_t end = std::min(patterns.size(), start + 64);
    auto work = [&](int thread) {
      Scratch scratch(network.size());
      std::vector<Value> values(good);
      std::vector<uint32_t> in_cone(network.size(), 0);
      uint32_t mark = 0;
      for (size_t s = thread; s < shadows.size(); s += threads) {
        const Shadow &item = shadows[s];
        ++mark;
        std::vector<uint32_t> pending{item.target};
        while (!pending.empty()) {
          const uint32_t node = pending.back();
          pending.pop_back();
          if (in_cone[node] == mark) continue;
          in_cone[node] = mark;
          for (uint32_t i = network.first[node]; i < network.first[node + 1]; ++i) pending.push_back(network.fanins[i]);
        }
        for (size_t p = start; p < end; ++p) {
          std::vector<std::pair<uint32_t, Value>> forced(item.fixed);
          for (size_t i = 0; i < item.nodes.size(); ++i) {
            const long earlier = static_cast<long>(p) - static_cast<long>(item.lags[i]);
            char held = 'X';
            if (earlier >= 0)
              held = taken[s][earlier];
            else if (item.lags[i] == 1)
              held = item.start;
            if (held != 'X' && item.inversions[i]) held = held == '1' ? '0' : '1';
            forced.emplace_back(item.nodes[i], held == '1' ? Value{~0ULL, 0} : held == '0' ? Value{0, ~0ULL} : Value{0, 0});
          }
          taken[s][p] = forced_value(network, values, forced, item.target, in_cone, mark, scratch, 1ULL << (p - start));
        }
      }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(work, t);
    work(0);
    for (auto &thread : pool) thread.join();
    std::fprintf(stderr, "fault_sim: %zu of %zu patterns\n", end, patterns.size());
  }
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  for (const auto &line : taken) out << line << '\n';
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 2)
    fail("usage: fault_sim expected NETWORK PATTERNS OUT | grade NETWORK PATTERNS FAULTS OUT THREADS | "
         "reduce NETWORK PATTERNS FAULTS TARGETS MASK OUT THREADS | effects NETWORK PATTERNS FAULTS OUT THREADS | "
         "first NETWORK PATTERNS FAULTS OUT THREADS");
  const std::string command = argv[1];
  if (command == "expected" && argc == 5) {
    const Network network = read_network(argv[2]);
    write_expected(network, read_lines(argv[3]), argv[4]);
  } else if ((command == "grade" || command == "effects" || command == "first") && argc == 7) {
    const Network network = read_network(argv[2]);
    const auto patterns = read_lines(argv[3]);
    const auto faults = read_faults(argv[4]);
    for (const auto &fault : faults)
      for (uint32_t node : fault.nodes)
        if (node >= network.size()) fail("fault on a node outside the network");
    const int threads = std::max(1, std::atoi(argv[6]));
    if (command == "grade")
      grade(network, patterns, faults, threads, argv[5]);
    else if (command == "effects")
      effects(network, patterns, faults, threads, argv[5]);
    else
      first_changes(network, patterns, faults, threads, argv[5]);
  } else if (command == "shadow" && argc == 7) {
    const Network network = read_network(argv[2]);
    const auto patterns = read_lines(argv[3]);
    shadow(network, patterns, read_shadows(argv[4], network), std::max(1, std::atoi(argv[6])), argv[5]);
  } else if (command == "reduce" && argc == 9) {
    const Network network = read_network(argv[2]);
    auto patterns = read_lines(argv[3]);
    const auto faults = read_faults(argv[4]);
    std::vector<std::vector<std::pair<uint32_t, uint32_t>>> targets(patterns.size());
    for (const auto &line : read_lines(argv[5])) {
      std::istringstream fields(line);
      uint32_t pattern, fault, point;
      fields >> pattern >> fault >> point;
      if (!fields || pattern >= patterns.size() || fault >= faults.size() || point >= network.observed.size())
        fail(std::string(argv[5]) + ": bad target line " + line);
      targets[pattern].emplace_back(fault, point);
    }
    const auto mask = read_lines(argv[6]);
    if (mask.size() != 1 || mask[0].size() != network.inputs.size()) fail("bad input mask");
    reduce(network, patterns, faults, targets, mask[0], std::max(1, std::atoi(argv[8])));
    std::ofstream out(argv[7]);
    for (const auto &pattern : patterns) out << pattern << '\n';
  } else {
    fail("bad command line");
  }
  return 0;
}
