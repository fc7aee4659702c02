// Toggle count of the power probes, as the main loop of the gate-level bench
#include "Vbench.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

namespace {

struct Probe {
    const void* data;
    VerilatedVarType type;
    int width;
    int first;
};

// Copies a probe's value into 32-bit words, whatever width Verilator stored it in.
void read_words(const Probe& probe, uint32_t* words) {
    switch (probe.type) {
    case VLVT_UINT8: words[0] = *static_cast<const uint8_t*>(probe.data); break;
    case VLVT_UINT16: words[0] = *static_cast<const uint16_t*>(probe.data); break;
    case VLVT_UINT32: words[0] = *static_cast<const uint32_t*>(probe.data); break;
    case VLVT_UINT64: {
        const uint64_t value = *static_cast<const uint64_t*>(probe.data);
        words[0] = static_cast<uint32_t>(value);
        words[1] = static_cast<uint32_t>(value >> 32);
        break;
    }
    default: {
        const uint32_t* source = static_cast<const uint32_t*>(probe.data);
        for (int word = 0; word < (probe.width + 31) / 32; ++word) words[word] = source[word];
    }
    }
}

std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? std::string() : match.substr(name.size() + 2);
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    const std::string counts_path = plusarg(*context, "counts");
    const std::string scope_prefix = plusarg(*context, "probe_scope");
    if (counts_path.empty() || scope_prefix.empty()) {
        std::fprintf(stderr, "power_count: +counts=FILE and +probe_scope=SCOPE are required\n");
        return 2;
    }
    auto top = std::make_unique<Vbench>(context.get(), "TOP");

    // probes u_power_probe0, 1, ... in net order
    std::vector<Probe> probes;
    int width = 0;
    for (int index = 0;; ++index) {
        const std::string name = scope_prefix + std::to_string(index);
        const VerilatedScope* scope = context->scopeFind(name.c_str());
        if (!scope) break;
        const VerilatedVar* var = scope->varFind("nets");
        if (!var || var->udims() != 0) {
            std::fprintf(stderr, "power_count: %s has no nets vector\n", name.c_str());
            return 2;
        }
        const int bits = static_cast<int>(var->entBits());
        probes.push_back({var->datap(), var->vltype(), bits, width});
        width += bits;
    }
    if (probes.empty()) {
        std::fprintf(stderr, "power_count: no probe under %s\n", scope_prefix.c_str());
        return 2;
    }

    std::vector<uint8_t> value(width, 0);
    std::vector<uint64_t> toggles(width, 0);
    std::vector<uint64_t> high_time(width, 0);
    std::vector<uint64_t> since(width, 0);
    std::vector<uint32_t> last;
    std::vector<uint32_t> current_words;
    for (const Probe& probe : probes) {
        last.resize(last.size() + (probe.width + 31) / 32, 0);
        current_words.resize(std::max<size_t>(current_words.size(), (probe.width + 31) / 32 + 1), 0);
    }
    bool started = false;
    uint64_t samples = 0;

    // Values are read once per time slot, after the slot has settled, so a
    // zero-delay glitch inside a slot is never counted.
    auto sample = [&](uint64_t now) {
        size_t slot = 0;
        for (const Probe& probe : probes) {
            const int words = (probe.width + 31) / 32;
            read_words(probe, current_words.data());
            for (int word = 0; word < words; ++word, ++slot) {
                const uint32_t current = current_words[word];
                uint32_t changed = current ^ last[slot];
                if (!started) changed = 0xffffffffu;
                last[slot] = current;
                while (changed) {
                    const int bit = __builtin_ctz(changed);
                    changed &= changed - 1;
                    const int net = probe.first + word * 32 + bit;
                    if (net >= probe.first + probe.width) break;
                    const uint8_t next = (current >> bit) & 1u;
                    if (!started) {
                        value[net] = next;
                        continue;
                    }
                    if (value[net]) high_time[net] += now - since[net];
                    since[net] = now;
                    value[net] = next;
                    ++toggles[net];
                }
            }
        }
        started = true;
        ++samples;
    };

    while (!context->gotFinish()) {
        top->eval();
        sample(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    const uint64_t end = context->time();
    if (!context->gotFinish()) {
        std::fprintf(stderr, "power_count: the bench stopped without $finish at %llu\n",
                     static_cast<unsigned long long>(end));
        return 3;
    }

    FILE* out = std::fopen(counts_path.c_str(), "w");
    if (!out) {
        std::fprintf(stderr, "power_count: cannot write %s\n", counts_path.c_str());
        return 2;
    }
    std::fprintf(out, "duration_ps %llu\nnets %d\nsamples %llu\n", static_cast<unsigned long long>(end), width,
                 static_cast<unsigned long long>(samples));
    for (int net = 0; net < width; ++net) {
        uint64_t high = high_time[net];
        if (value[net]) high += end - since[net];
        std::fprintf(out, "%d %llu %llu\n", net, static_cast<unsigned long long>(toggles[net]),
                     static_cast<unsigned long long>(high));
    }
    std::fclose(out);
    return 0;
}
