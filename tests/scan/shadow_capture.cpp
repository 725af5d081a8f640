// Scan load, capture and unload of the netlist under one stuck-at fault at a time
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vshadow_capture.h"
#include "verilated.h"

namespace {

struct Response {
    std::vector<uint8_t> observed;
    std::vector<uint8_t> pins;
};

struct Setup {
    std::vector<int> lengths;
    std::vector<std::pair<int, int>> observe;  // chain and flop index from scan_in
    int pin_count = 0;
    std::vector<std::vector<std::string>> patterns;
};

[[noreturn]] void fail(const std::string& message) {
    std::printf("CAPTURE FAIL: %s\n", message.c_str());
    std::fflush(stdout);
    std::exit(2);
}

Setup read_setup(const std::string& path) {
    std::ifstream file(path);
    if (!file) fail("cannot read " + path);
    Setup setup;
    std::string word;
    while (file >> word) {
        if (word == "chains") {
            int count;
            file >> count;
            setup.lengths.resize(count);
            for (int& length : setup.lengths) file >> length;
        } else if (word == "observe") {
            int count;
            file >> count;
            setup.observe.resize(count);
            for (auto& [chain, index] : setup.observe) file >> chain >> index;
        } else if (word == "pins") {
            file >> setup.pin_count;
        } else if (word == "pattern") {
            std::vector<std::string> bits(setup.lengths.size());
            for (size_t chain = 0; chain < bits.size(); chain++) {
                file >> bits[chain];
                if (static_cast<int>(bits[chain].size()) != setup.lengths[chain]) fail("pattern length");
            }
            setup.patterns.push_back(bits);
        } else {
            fail("unknown word " + word + " in " + path);
        }
    }
    if (setup.lengths.empty() || !setup.pin_count || setup.patterns.empty()) fail("incomplete " + path);
    return setup;
}

class Bench {
  public:
    Bench(VerilatedContext* context, const Setup& setup) : top_(new Vshadow_capture{context}), setup_(setup) {
        for (int length : setup.lengths) longest_ = std::max(longest_, length);

        // Unload cycle of each observe flip-flop
        for (auto [chain, index] : setup.observe) {
            if (chain < 0 || chain >= static_cast<int>(setup.lengths.size())) fail("observe chain");
            int cycle = setup.lengths[chain] - 1 - index;
            if (index < 0 || cycle < 0) fail("observe position");
            unload_.push_back({cycle, chain});
        }
        top_->clk = 0;
        top_->scan_en = 1;
        top_->scan_in = 0;
        top_->shadow_fault = 0;
        top_->eval();
    }

    ~Bench() { top_->final(); }

    void set_fault(uint32_t fault) { top_->shadow_fault = fault; }

    // One shift of the longest chain's length; the bit for flop i of a chain
    // goes in at cycle longest - 1 - i. The observe bits that come out are
    // compared with expected, and the first that differs is returned.
    int shift(const std::vector<std::string>* load, std::vector<uint8_t>* unloaded,
              const std::vector<uint8_t>* expected) {
        int differing = -1;
        if (unloaded) unloaded->assign(unload_.size(), 0);
        for (int cycle = 0; cycle < longest_; cycle++) {
            uint32_t bits = 0;
            if (load) {
                for (size_t chain = 0; chain < load->size(); chain++) {
                    int index = longest_ - 1 - cycle;
                    if (index < setup_.lengths[chain] && (*load)[chain][index] == '1') bits |= 1u << chain;
                }
            }
            top_->clk = 0;
            top_->scan_in = bits;
            top_->eval();
            for (size_t observe = 0; observe < unload_.size(); observe++) {
                if (unload_[observe].first != cycle) continue;
                uint8_t bit = (top_->scan_out >> unload_[observe].second) & 1;
                if (unloaded) (*unloaded)[observe] = bit;
                if (expected && differing < 0 && (*expected)[observe] != bit) differing = static_cast<int>(observe);
            }
            top_->clk = 1;
            top_->eval();
        }
        top_->clk = 0;
        top_->eval();
        return differing;
    }

    // One clk edge with scan_en low; the macro pins are read before it
    void capture(std::vector<uint8_t>* pins) {
        top_->clk = 0;
        top_->scan_en = 0;
        top_->eval();
        pins->resize(setup_.pin_count);
        for (int pin = 0; pin < setup_.pin_count; pin++) pins->at(pin) = (top_->shadow_pins[pin / 32] >> (pin % 32)) & 1;
        top_->clk = 1;
        top_->eval();
        top_->clk = 0;
        top_->scan_en = 1;
        top_->eval();
    }

  private:
    std::unique_ptr<Vshadow_capture> top_;
    const Setup& setup_;
    int longest_ = 0;
    std::vector<std::pair<int, int>> unload_;
};

// Fault-free responses of the listed patterns, loaded back to back
std::vector<Response> fault_free(Bench& bench, const Setup& setup, const std::vector<int>& patterns) {
    std::vector<Response> responses(setup.patterns.size());
    bench.set_fault(0);
    int previous = -1;
    for (int pattern : patterns) {
        std::vector<uint8_t> unloaded;
        bench.shift(&setup.patterns[pattern], &unloaded, nullptr);
        if (previous >= 0) responses[previous].observed = unloaded;
        bench.capture(&responses[pattern].pins);
        previous = pattern;
    }
    if (previous >= 0) bench.shift(nullptr, &responses[previous].observed, nullptr);
    return responses;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    std::string setup_path, faults_path, result_path;
    for (int index = 1; index < argc; index++) {
        std::string argument = argv[index];
        if (argument.rfind("+setup=", 0) == 0) setup_path = argument.substr(7);
        if (argument.rfind("+faults=", 0) == 0) faults_path = argument.substr(8);
        if (argument.rfind("+result=", 0) == 0) result_path = argument.substr(8);
    }
    if (setup_path.empty() || faults_path.empty() || result_path.empty()) fail("+setup, +faults and +result are needed");
    Setup setup = read_setup(setup_path);

    // Each line: a fault number and the patterns to try, in order
    std::vector<std::pair<uint32_t, std::vector<int>>> jobs;
    std::vector<int> used;
    std::vector<bool> listed(setup.patterns.size(), false);
    {
        std::ifstream file(faults_path);
        if (!file) fail("cannot read " + faults_path);
        std::string line;
        while (std::getline(file, line)) {
            std::istringstream words(line);
            uint32_t fault;
            if (!(words >> fault)) continue;
            std::vector<int> patterns;
            int pattern;
            while (words >> pattern) {
                if (pattern < 0 || pattern >= static_cast<int>(setup.patterns.size())) fail("pattern number");
                patterns.push_back(pattern);
                if (!listed[pattern]) used.push_back(pattern);
                listed[pattern] = true;
            }
            if (fault == 0 || patterns.empty()) fail("fault line: " + line);
            jobs.push_back({fault, patterns});
        }
    }
    std::FILE* result = std::fopen(result_path.c_str(), "w");
    if (!result) fail("cannot write " + result_path);

    Bench bench(context.get(), setup);
    std::vector<Response> good = fault_free(bench, setup, used);

    // The fault acts only while scan_en is low, so every shift is fault-free
    // and the pattern that a shift leaves in the chains can be captured under
    // the next fault without loading it again.
    int loaded = -1;
    for (size_t job = 0; job < jobs.size(); job++) {
        auto& [fault, listed] = jobs[job];
        std::vector<int> patterns = listed;
        auto start = std::find(patterns.begin(), patterns.end(), loaded);
        if (start != patterns.end()) std::rotate(patterns.begin(), start, patterns.end());
        if (patterns.front() != loaded) {
            bench.shift(&setup.patterns[patterns.front()], nullptr, nullptr);
            loaded = patterns.front();
        }
        bench.set_fault(fault);
        int detected = -1, observe = -1, reached = -1, reached_pin = -1;
        std::vector<uint8_t> pins;
        for (size_t index = 0; index < patterns.size(); index++) {
            int pattern = patterns[index];
            bench.capture(&pins);
            for (int pin = 0; pin < setup.pin_count && reached < 0; pin++) {
                if (pins[pin] != good[pattern].pins[pin]) {
                    reached = pattern;
                    reached_pin = pin;
                }
            }

            // Unload, loading the next pattern of this fault or the first of the next fault
            int next = index + 1 < patterns.size() ? patterns[index + 1]
                       : job + 1 < jobs.size()       ? jobs[job + 1].second.front()
                                                     : -1;
            int differing = bench.shift(next >= 0 ? &setup.patterns[next] : nullptr, nullptr, &good[pattern].observed);
            loaded = next;
            if (differing >= 0) {
                detected = pattern;
                observe = differing;
                break;
            }
        }
        if (detected >= 0) {
            std::fprintf(result, "fault %u detected %d %d\n", fault, detected, observe);
        } else if (reached >= 0) {
            std::fprintf(result, "fault %u reached %d %d\n", fault, reached, reached_pin);
        } else {
            std::fprintf(result, "fault %u none\n", fault);
        }
    }

    // The fault-free responses must not depend on what ran before
    std::vector<int> again(used.begin(), used.begin() + std::min<size_t>(used.size(), 4));
    std::vector<Response> repeat = fault_free(bench, setup, again);
    for (int pattern : again) {
        if (repeat[pattern].observed != good[pattern].observed || repeat[pattern].pins != good[pattern].pins) {
            std::fprintf(result, "unrepeatable %d\n", pattern);
            std::fclose(result);
            fail("the fault-free response of pattern " + std::to_string(pattern) + " changed on a second run");
        }
    }
    std::fprintf(result, "end %zu\n", jobs.size());
    std::fclose(result);
    return 0;
}
