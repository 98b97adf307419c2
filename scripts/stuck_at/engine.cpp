#include <algorithm>
#include <cerrno>
#include <csignal>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>
#include <string_view>
#include <unordered_map>
#include <utility>
#include <vector>

#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>

namespace {

using Word = std::uint64_t;
constexpr Word allOnes = ~Word(0);

// cleanup on every exit

struct Temporaries {
    std::string folder;
    bool ownFolder = false;
    std::string solverFile;
    std::vector<std::string> partialFiles;
} temporaries;

void unlinkTemporaries()
{
    if (!temporaries.solverFile.empty())
        unlink(temporaries.solverFile.c_str());
    if (temporaries.ownFolder)
        rmdir(temporaries.folder.c_str());
    for (const std::string& path : temporaries.partialFiles)
        unlink(path.c_str());
}

void removeTemporaries()
{
    unlinkTemporaries();
    temporaries = Temporaries();
}

// only unlink and rmdir here, both safe in a handler
extern "C" void stopOnSignal(int number)
{
    unlinkTemporaries();
    std::signal(number, SIG_DFL);
    std::raise(number);
}

[[noreturn]] void fail(const std::string& message)
{
    std::fprintf(stderr, "stuck_at: %s\n", message.c_str());
    removeTemporaries();
    std::exit(2);
}

// options

struct Options {
    std::string input;
    std::string out;
    std::string patterns;
    std::string solver;
    std::string work;
    std::uint64_t seed = 1;
    long stall = 8;
    long maxWords = 1024;
    long timeout = 10;
};

long parseCount(const std::string& option, const char* text, long minimum)
{
    char* end = nullptr;
    errno = 0;
    long value = std::strtol(text, &end, 10);
    if (errno || end == text || *end || value < minimum)
        fail("bad value '" + std::string(text) + "' for " + option);
    return value;
}

Options parseOptions(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument.rfind("--", 0) != 0) {
            if (!options.input.empty())
                fail("more than one input file");
            options.input = argument;
            continue;
        }
        if (i + 1 >= argc)
            fail("option " + argument + " needs a value");
        const char* value = argv[++i];
        if (argument == "--out")
            options.out = value;
        else if (argument == "--patterns")
            options.patterns = value;
        else if (argument == "--solver")
            options.solver = value;
        else if (argument == "--work")
            options.work = value;
        else if (argument == "--seed")
            options.seed = std::uint64_t(parseCount(argument, value, 0));
        else if (argument == "--stall")
            options.stall = parseCount(argument, value, 1);
        else if (argument == "--max-words")
            options.maxWords = parseCount(argument, value, 0);
        else if (argument == "--timeout")
            options.timeout = parseCount(argument, value, 1);
        else
            fail("unknown option " + argument);
    }
    if (options.input.empty())
        fail("usage: engine MODEL [--out FILE] [--patterns FILE] [--seed N] [--stall N] [--max-words N] "
             "[--timeout SECONDS] [--solver COMMAND] [--work FOLDER]");
    if (options.solver.empty())
        options.solver = "z3 -dimacs -T:" + std::to_string(options.timeout);
    return options;
}

// random numbers

struct Random {
    std::uint64_t state;

    explicit Random(std::uint64_t seed) : state(seed) {}

    std::uint64_t next()
    {
        std::uint64_t z = (state += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }
};

// netlist

enum class Kind : std::uint8_t { none, input, unknown, zero, one, gate };

struct Netlist {
    std::vector<std::string_view> names;
    std::vector<Kind> kinds;
    std::vector<std::uint64_t> tables;
    std::vector<std::uint32_t> lines;
    std::vector<std::uint32_t> faninStart;
    std::vector<std::uint32_t> fanins;
    std::vector<std::uint32_t> fanoutStart;
    std::vector<std::uint32_t> fanouts;
    std::vector<std::uint32_t> order;
    std::vector<std::uint32_t> position;
    std::vector<std::uint32_t> levels;
    std::vector<std::uint32_t> inputs;
    std::vector<std::int32_t> inputIndex;
    std::vector<std::uint8_t> observed;
    std::vector<std::uint8_t> reaches;
    std::uint32_t depth = 0;

    std::uint32_t size() const { return std::uint32_t(kinds.size()); }
    std::uint32_t faninCount(std::uint32_t node) const { return faninStart[node + 1] - faninStart[node]; }
};

struct FaultLine {
    std::uint32_t node;
    int value;
};

struct ParseError {
    std::uint32_t line;
    std::string message;
};

bool hexDigit(char c, int& value)
{
    if (c >= '0' && c <= '9')
        value = c - '0';
    else if (c >= 'a' && c <= 'f')
        value = c - 'a' + 10;
    else if (c >= 'A' && c <= 'F')
        value = c - 'A' + 10;
    else
        return false;
    return true;
}

class Parser {
public:
    Parser(const std::string& path, const std::string& text) : path(path), text(text) {}

    Netlist parse(std::vector<FaultLine>& faults)
    {
        names.reserve(text.size() / 40 + 16);
        std::vector<std::string_view> tokens;
        std::size_t start = 0;
        std::uint32_t lineNumber = 0;
        while (start < text.size()) {
            std::size_t end = text.find('\n', start);
            if (end == std::string::npos)
                end = text.size();
            ++lineNumber;
            split(std::string_view(text).substr(start, end - start), tokens);
            start = end + 1;
            if (tokens.empty() || tokens[0][0] == '#')
                continue;
            record(tokens, lineNumber, faults);
        }
        lastLine = lineNumber;

        for (std::uint32_t node = 0; node < symbolNames.size(); ++node)
            if (definitionLines[node] == 0)
                error(referenceLines[node], "undefined node " + std::string(symbolNames[node]));
        if (faults.empty())
            error(lastLine, "no fault record");
        if (!errors.empty())
            report();

        return build();
    }

private:
    const std::string& path;
    const std::string& text;
    std::uint32_t lastLine = 0;
    std::vector<ParseError> errors;
    std::unordered_map<std::string_view, std::uint32_t> names;
    std::vector<std::string_view> symbolNames;
    std::vector<Kind> symbolKinds;
    std::vector<std::uint64_t> symbolTables;
    std::vector<std::uint32_t> definitionLines;
    std::vector<std::uint32_t> referenceLines;
    std::vector<std::uint32_t> faninFirst;
    std::vector<std::uint8_t> faninCounts;
    std::vector<std::uint32_t> pendingFanins;
    std::vector<std::uint32_t> inputs;
    std::vector<std::uint8_t> observed;

    static void split(std::string_view line, std::vector<std::string_view>& tokens)
    {
        tokens.clear();
        std::size_t i = 0;
        while (i < line.size()) {
            while (i < line.size() && (line[i] == ' ' || line[i] == '\t' || line[i] == '\r'))
                ++i;
            std::size_t first = i;
            while (i < line.size() && line[i] != ' ' && line[i] != '\t' && line[i] != '\r')
                ++i;
            if (i > first)
                tokens.push_back(line.substr(first, i - first));
        }
    }

    void error(std::uint32_t line, std::string message) { errors.push_back({line, std::move(message)}); }

    [[noreturn]] void report()
    {
        std::stable_sort(errors.begin(), errors.end(),
                         [](const ParseError& a, const ParseError& b) { return a.line < b.line; });
        std::size_t shown = std::min<std::size_t>(errors.size(), 50);
        for (std::size_t i = 0; i < shown; ++i)
            std::fprintf(stderr, "%s:%u: %s\n", path.c_str(), errors[i].line, errors[i].message.c_str());
        if (errors.size() > shown)
            std::fprintf(stderr, "%s: %zu more errors\n", path.c_str(), errors.size() - shown);
        fail(std::to_string(errors.size()) + " error(s) in " + path);
    }

    std::uint32_t symbol(std::string_view name, std::uint32_t line)
    {
        auto found = names.find(name);
        if (found != names.end())
            return found->second;
        std::uint32_t node = std::uint32_t(symbolNames.size());
        names.emplace(name, node);
        symbolNames.push_back(name);
        symbolKinds.push_back(Kind::none);
        symbolTables.push_back(0);
        definitionLines.push_back(0);
        referenceLines.push_back(line);
        faninFirst.push_back(0);
        faninCounts.push_back(0);
        observed.push_back(0);
        return node;
    }

    void record(const std::vector<std::string_view>& tokens, std::uint32_t line, std::vector<FaultLine>& faults)
    {
        std::string_view head = tokens[0];
        if (head == "observe") {
            if (tokens.size() != 2)
                return error(line, "observe record needs one node name");
            observed[symbol(tokens[1], line)] = 1;
            return;
        }
        if (head == "fault") {
            if (tokens.size() != 3)
                return error(line, "fault record needs a node name and a stuck value");
            std::uint32_t node = symbol(tokens[1], line);
            if (tokens[2] != "0" && tokens[2] != "1")
                return error(line, "stuck value '" + std::string(tokens[2]) + "' is not 0 or 1");
            faults.push_back({node, tokens[2] == "1" ? 1 : 0});
            return;
        }
        if (head != "node")
            return error(line, "unknown record '" + std::string(head) + "'");
        if (tokens.size() < 3)
            return error(line, "node record needs a name and a kind");
        nodeRecord(tokens, line);
    }

    void nodeRecord(const std::vector<std::string_view>& tokens, std::uint32_t line)
    {
        std::string name(tokens[1]);
        std::string_view kind = tokens[2];
        std::uint32_t node = symbol(tokens[1], line);
        if (definitionLines[node] != 0)
            return error(line, "node " + name + " defined twice (first at line " +
                                   std::to_string(definitionLines[node]) + ")");
        definitionLines[node] = line;

        Kind defined = Kind::none;
        std::uint64_t table = 0;
        if (kind == "input" || kind == "unknown") {
            if (tokens.size() != 3)
                return error(line, "node " + name + ": " + std::string(kind) + " takes no operand");
            defined = kind == "input" ? Kind::input : Kind::unknown;
        } else if (kind == "const") {
            if (tokens.size() != 4 || (tokens[3] != "0" && tokens[3] != "1"))
                return error(line, "node " + name + ": const needs the value 0 or 1");
            defined = tokens[3] == "1" ? Kind::one : Kind::zero;
        } else if (kind == "gate") {
            if (tokens.size() < 4)
                return error(line, "node " + name + ": gate needs a truth table");
            std::size_t count = tokens.size() - 4;
            if (count < 1 || count > 6)
                return error(line, "node " + name + ": gate has " + std::to_string(count) +
                                       " inputs, 1 to 6 allowed");
            std::string_view hex = tokens[3];
            std::size_t digits = std::max<std::size_t>(1, (std::size_t(1) << count) / 4);
            if (hex.size() != digits)
                return error(line, "node " + name + ": truth table '" + std::string(hex) + "' has " +
                                       std::to_string(hex.size()) + " digits, " + std::to_string(count) +
                                       " inputs need " + std::to_string(digits));
            for (char c : hex) {
                int digit = 0;
                if (!hexDigit(c, digit))
                    return error(line, "node " + name + ": truth table '" + std::string(hex) +
                                           "' is not hexadecimal");
                table = table << 4 | std::uint64_t(digit);
            }
            if (count == 1 && table > 3)
                return error(line, "node " + name + ": truth table '" + std::string(hex) +
                                       "' sets rows a 1-input gate does not have");
            faninFirst[node] = std::uint32_t(pendingFanins.size());
            faninCounts[node] = std::uint8_t(count);
            for (std::size_t i = 4; i < tokens.size(); ++i) {
                std::uint32_t input = symbol(tokens[i], line);
                pendingFanins.push_back(input);
            }
            defined = Kind::gate;
        } else {
            return error(line, "node " + name + ": unknown kind '" + std::string(kind) + "'");
        }

        symbolKinds[node] = defined;
        symbolTables[node] = table;
        if (defined == Kind::input)
            inputs.push_back(node);
    }

    Netlist build()
    {
        Netlist net;
        std::uint32_t count = std::uint32_t(symbolNames.size());
        net.names = std::move(symbolNames);
        net.kinds = std::move(symbolKinds);
        net.tables = std::move(symbolTables);
        net.lines = std::move(definitionLines);
        net.inputs = std::move(inputs);
        net.observed = std::move(observed);

        net.faninStart.assign(count + 1, 0);
        for (std::uint32_t node = 0; node < count; ++node)
            net.faninStart[node + 1] = net.faninStart[node] + faninCounts[node];
        net.fanins.resize(net.faninStart[count]);
        for (std::uint32_t node = 0; node < count; ++node)
            std::copy_n(pendingFanins.begin() + faninFirst[node], faninCounts[node],
                        net.fanins.begin() + net.faninStart[node]);

        net.fanoutStart.assign(count + 1, 0);
        for (std::uint32_t input : net.fanins)
            ++net.fanoutStart[input + 1];
        for (std::uint32_t node = 0; node < count; ++node)
            net.fanoutStart[node + 1] += net.fanoutStart[node];
        net.fanouts.resize(net.fanins.size());
        std::vector<std::uint32_t> fill(net.fanoutStart.begin(), net.fanoutStart.end() - 1);
        for (std::uint32_t node = 0; node < count; ++node)
            for (std::uint32_t i = net.faninStart[node]; i < net.faninStart[node + 1]; ++i)
                net.fanouts[fill[net.fanins[i]]++] = node;

        net.inputIndex.assign(count, -1);
        for (std::size_t i = 0; i < net.inputs.size(); ++i)
            net.inputIndex[net.inputs[i]] = std::int32_t(i);
        return net;
    }
};

// levelize

void levelize(Netlist& net, const std::string& path)
{
    std::uint32_t count = net.size();
    std::vector<std::uint32_t> waiting(count);
    net.order.clear();
    net.order.reserve(count);
    net.levels.assign(count, 0);
    for (std::uint32_t node = 0; node < count; ++node) {
        waiting[node] = net.faninCount(node);
        if (waiting[node] == 0)
            net.order.push_back(node);
    }
    for (std::size_t next = 0; next < net.order.size(); ++next) {
        std::uint32_t node = net.order[next];
        for (std::uint32_t i = net.fanoutStart[node]; i < net.fanoutStart[node + 1]; ++i) {
            std::uint32_t sink = net.fanouts[i];
            net.levels[sink] = std::max(net.levels[sink], net.levels[node] + 1);
            if (--waiting[sink] == 0)
                net.order.push_back(sink);
        }
    }

    if (net.order.size() < count) {
        // every node left over has a fanin left over, so walking them must come back to one
        std::vector<std::uint8_t> visited(count, 0);
        std::uint32_t node = 0;
        while (waiting[node] == 0)
            ++node;
        while (!visited[node]) {
            visited[node] = 1;
            for (std::uint32_t i = net.faninStart[node]; i < net.faninStart[node + 1]; ++i)
                if (waiting[net.fanins[i]] != 0) {
                    node = net.fanins[i];
                    break;
                }
        }
        std::fprintf(stderr, "%s:%u: combinational loop through node %s\n", path.c_str(), net.lines[node],
                     std::string(net.names[node]).c_str());
        fail("combinational loop in " + path);
    }

    net.position.assign(count, 0);
    for (std::uint32_t i = 0; i < count; ++i)
        net.position[net.order[i]] = i;
    for (std::uint32_t level : net.levels)
        net.depth = std::max(net.depth, level);

    net.reaches.assign(count, 0);
    for (std::uint32_t i = count; i-- > 0;) {
        std::uint32_t node = net.order[i];
        std::uint8_t reach = net.observed[node];
        for (std::uint32_t j = net.fanoutStart[node]; j < net.fanoutStart[node + 1] && !reach; ++j)
            reach = net.reaches[net.fanouts[j]];
        net.reaches[node] = reach;
    }
}

// three-valued gate

inline void evaluate(const Word* one, const Word* zero, std::uint32_t count, std::uint64_t table, Word& outOne,
                     Word& outZero)
{
    Word compatible[64];
    compatible[0] = allOnes;
    std::uint32_t rows = 1;
    for (std::uint32_t i = 0; i < count; ++i) {
        Word notZero = ~zero[i];
        Word notOne = ~one[i];
        for (std::uint32_t j = 0; j < rows; ++j) {
            compatible[j + rows] = compatible[j] & notZero;
            compatible[j] &= notOne;
        }
        rows <<= 1;
    }
    Word anyZero = 0;
    Word anyOne = 0;
    for (std::uint32_t row = 0; row < rows; ++row) {
        Word select = Word(0) - ((table >> row) & 1);
        anyOne |= compatible[row] & select;
        anyZero |= compatible[row] & ~select;
    }
    outOne = ~anyZero;
    outZero = ~anyOne;
}

// simulation

class Simulator {
public:
    explicit Simulator(const Netlist& net)
        : goodOne(net.size()), goodZero(net.size()), net(net), faultyOne(net.size()), faultyZero(net.size()),
          faultyMark(net.size(), 0), queuedMark(net.size(), 0), buckets(net.depth + 1)
    {
    }

    std::vector<Word> goodOne, goodZero;

    void setSource(std::uint32_t node, const std::vector<Word>& inputValues)
    {
        switch (net.kinds[node]) {
        case Kind::input: {
            Word value = inputValues[std::size_t(net.inputIndex[node])];
            goodOne[node] = value;
            goodZero[node] = ~value;
            break;
        }
        case Kind::zero:
            goodOne[node] = 0;
            goodZero[node] = allOnes;
            break;
        case Kind::one:
            goodOne[node] = allOnes;
            goodZero[node] = 0;
            break;
        default:
            goodOne[node] = 0;
            goodZero[node] = 0;
            break;
        }
    }

    void evaluateGood(std::uint32_t node)
    {
        Word one[6], zero[6];
        std::uint32_t first = net.faninStart[node];
        std::uint32_t count = net.faninStart[node + 1] - first;
        for (std::uint32_t i = 0; i < count; ++i) {
            std::uint32_t input = net.fanins[first + i];
            one[i] = goodOne[input];
            zero[i] = goodZero[input];
        }
        evaluate(one, zero, count, net.tables[node], goodOne[node], goodZero[node]);
    }

    void simulate(const std::vector<Word>& inputValues)
    {
        for (std::uint32_t node : net.order) {
            if (net.kinds[node] == Kind::gate)
                evaluateGood(node);
            else
                setSource(node, inputValues);
        }
    }

    // nodes must be in topological order and closed under fanin
    void simulate(const std::vector<std::uint32_t>& nodes, const std::vector<Word>& inputValues)
    {
        for (std::uint32_t node : nodes) {
            if (net.kinds[node] == Kind::gate)
                evaluateGood(node);
            else
                setSource(node, inputValues);
        }
    }

    // detecting patterns within mask
    Word detect(std::uint32_t site, int value, Word mask)
    {
        Word forcedOne = value ? allOnes : 0;
        Word forcedZero = ~forcedOne;
        if ((((goodOne[site] ^ forcedOne) | (goodZero[site] ^ forcedZero)) & mask) == 0)
            return 0;

        nextMark();
        faultyOne[site] = forcedOne;
        faultyZero[site] = forcedZero;
        faultyMark[site] = mark;
        if (net.observed[site]) {
            Word shown = ((goodOne[site] & forcedZero) | (goodZero[site] & forcedOne)) & mask;
            if (shown)
                return shown;
        }

        highest = 0;
        schedule(site);
        Word shown = 0;
        std::uint32_t level = net.levels[site] + 1;
        for (; level <= highest && !shown; ++level) {
            std::vector<std::uint32_t>& bucket = buckets[level];
            for (std::size_t i = 0; i < bucket.size(); ++i) {
                std::uint32_t node = bucket[i];
                Word one[6], zero[6];
                std::uint32_t first = net.faninStart[node];
                std::uint32_t count = net.faninStart[node + 1] - first;
                for (std::uint32_t j = 0; j < count; ++j) {
                    std::uint32_t input = net.fanins[first + j];
                    bool faulty = faultyMark[input] == mark;
                    one[j] = faulty ? faultyOne[input] : goodOne[input];
                    zero[j] = faulty ? faultyZero[input] : goodZero[input];
                }
                Word outOne, outZero;
                evaluate(one, zero, count, net.tables[node], outOne, outZero);
                if ((((outOne ^ goodOne[node]) | (outZero ^ goodZero[node])) & mask) == 0)
                    continue;
                faultyOne[node] = outOne;
                faultyZero[node] = outZero;
                faultyMark[node] = mark;
                if (net.observed[node]) {
                    shown = ((goodOne[node] & outZero) | (goodZero[node] & outOne)) & mask;
                    if (shown)
                        break;
                }
                schedule(node);
            }
            bucket.clear();
        }
        for (; level <= highest; ++level)
            buckets[level].clear();
        return shown;
    }

private:
    const Netlist& net;
    std::vector<Word> faultyOne, faultyZero;
    std::vector<std::uint32_t> faultyMark, queuedMark;
    std::vector<std::vector<std::uint32_t>> buckets;
    std::uint32_t mark = 0;
    std::uint32_t highest = 0;

    void nextMark()
    {
        if (++mark == 0) {
            std::fill(faultyMark.begin(), faultyMark.end(), 0);
            std::fill(queuedMark.begin(), queuedMark.end(), 0);
            mark = 1;
        }
    }

    void schedule(std::uint32_t node)
    {
        for (std::uint32_t i = net.fanoutStart[node]; i < net.fanoutStart[node + 1]; ++i) {
            std::uint32_t sink = net.fanouts[i];
            if (queuedMark[sink] == mark || !net.reaches[sink])
                continue;
            queuedMark[sink] = mark;
            std::uint32_t level = net.levels[sink];
            buckets[level].push_back(sink);
            highest = std::max(highest, level);
        }
    }
};

// prime covers of truth tables

struct Cube {
    std::uint8_t care;
    std::uint8_t value;
    std::uint64_t rows;
};

struct Cover {
    std::vector<Cube> zeros;
    std::vector<Cube> ones;
};

std::vector<Cube> primeImplicants(std::uint32_t count, std::uint64_t set)
{
    std::uint32_t rows = 1u << count;
    std::uint64_t all = rows == 64 ? ~std::uint64_t(0) : (std::uint64_t(1) << rows) - 1;
    set &= all;
    if (set == 0)
        return {};

    std::vector<Cube> implicants;
    for (std::uint32_t care = 0; care < rows; ++care) {
        std::uint32_t value = care;
        while (true) {
            std::uint64_t covered = 0;
            for (std::uint32_t row = 0; row < rows; ++row)
                if ((row & care) == value)
                    covered |= std::uint64_t(1) << row;
            if ((covered & ~set) == 0)
                implicants.push_back({std::uint8_t(care), std::uint8_t(value), covered});
            if (value == 0)
                break;
            value = (value - 1) & care;
        }
    }

    std::vector<Cube> primes;
    for (const Cube& a : implicants) {
        bool prime = true;
        for (const Cube& b : implicants)
            if (b.rows != a.rows && (a.rows & ~b.rows) == 0) {
                prime = false;
                break;
            }
        if (prime)
            primes.push_back(a);
    }
    return primes;
}

std::vector<Cube> greedyCover(const std::vector<Cube>& primes)
{
    std::uint64_t uncovered = 0;
    for (const Cube& prime : primes)
        uncovered |= prime.rows;
    std::vector<Cube> cover;
    while (uncovered) {
        const Cube* best = nullptr;
        int bestGain = 0;
        for (const Cube& prime : primes) {
            int gain = __builtin_popcountll(prime.rows & uncovered);
            if (gain > bestGain) {
                best = &prime;
                bestGain = gain;
            }
        }
        cover.push_back(*best);
        uncovered &= ~best->rows;
    }
    return cover;
}

class Covers {
public:
    const Cover& get(std::uint32_t count, std::uint64_t table)
    {
        auto key = std::make_pair(count, table);
        auto found = covers.find(key);
        if (found != covers.end())
            return found->second;
        Cover cover;
        cover.zeros = greedyCover(primeImplicants(count, ~table));
        cover.ones = greedyCover(primeImplicants(count, table));
        return covers.emplace(key, std::move(cover)).first->second;
    }

private:
    std::map<std::pair<std::uint32_t, std::uint64_t>, Cover> covers;
};

// cnf of one fault

class Formula {
public:
    std::string body;
    std::uint32_t variables = 0;
    std::uint64_t clauses = 0;

    void literal(std::int64_t value)
    {
        char digits[24];
        int length = 0;
        bool negative = value < 0;
        std::uint64_t magnitude = negative ? std::uint64_t(-value) : std::uint64_t(value);
        do {
            digits[length++] = char('0' + magnitude % 10);
            magnitude /= 10;
        } while (magnitude);
        if (negative)
            body.push_back('-');
        while (length)
            body.push_back(digits[--length]);
        body.push_back(' ');
    }

    void end()
    {
        body.append("0\n");
        ++clauses;
    }

    void unit(std::int64_t value)
    {
        literal(value);
        end();
    }

    void pair(std::int64_t a, std::int64_t b)
    {
        literal(a);
        literal(b);
        end();
    }

    void clear()
    {
        body.clear();
        variables = 0;
        clauses = 0;
    }
};

enum class Verdict { satisfiable, unsatisfiable, unknown };

Verdict readSolverOutput(const std::string& output, std::uint32_t variables, std::vector<std::int8_t>& model)
{
    model.assign(std::size_t(variables) + 1, 0);
    bool haveVerdict = false;
    bool timedOut = false;
    bool modelDone = false;
    Verdict verdict = Verdict::unknown;
    std::size_t start = 0;
    while (start < output.size()) {
        std::size_t end = output.find('\n', start);
        if (end == std::string::npos)
            end = output.size();
        std::string line = output.substr(start, end - start);
        start = end + 1;
        if (!line.empty() && line.back() == '\r')
            line.pop_back();

        // z3 prints timeout from its timer thread, which may race a result line
        if (line == "timeout") {
            timedOut = true;
            continue;
        }
        if (line == "s SATISFIABLE" || line == "s UNSATISFIABLE" || line == "s UNKNOWN") {
            if (haveVerdict)
                fail("solver printed a second result: " + line);
            haveVerdict = true;
            verdict = line == "s SATISFIABLE"     ? Verdict::satisfiable
                      : line == "s UNSATISFIABLE" ? Verdict::unsatisfiable
                                                  : Verdict::unknown;
            continue;
        }
        if (line.rfind("v ", 0) == 0 && verdict == Verdict::satisfiable && !modelDone) {
            const char* cursor = line.c_str() + 2;
            while (*cursor) {
                while (*cursor == ' ')
                    ++cursor;
                if (!*cursor)
                    break;
                if (modelDone)
                    fail("solver model goes on after its closing 0: " + line);
                char* after = nullptr;
                errno = 0;
                long long value = std::strtoll(cursor, &after, 10);
                if (errno || after == cursor || (*after && *after != ' '))
                    fail("cannot parse solver model line: " + line);
                cursor = after;
                if (value == 0) {
                    modelDone = true;
                    continue;
                }
                long long variable = value < 0 ? -value : value;
                if (variable > variables)
                    fail("solver model names variable " + std::to_string(variable) + " of " +
                         std::to_string(variables));
                std::int8_t assigned = value > 0 ? 1 : -1;
                if (model[std::size_t(variable)] == -assigned)
                    fail("solver model gives variable " + std::to_string(variable) + " both values");
                model[std::size_t(variable)] = assigned;
            }
            continue;
        }
        fail("cannot parse solver output line: '" + line + "'");
    }
    if (timedOut)
        return Verdict::unknown;
    if (!haveVerdict)
        fail("solver printed no result");
    if (verdict == Verdict::satisfiable && !modelDone)
        fail("solver printed no complete model");
    return verdict;
}

std::string shellQuote(const std::string& text)
{
    std::string quoted = "'";
    for (char c : text) {
        if (c == '\'')
            quoted += "'\\''";
        else
            quoted += c;
    }
    return quoted + "'";
}

std::string runSolver(const std::string& command)
{
    std::fflush(nullptr);
    FILE* pipe = popen(command.c_str(), "r");
    if (!pipe)
        fail("cannot start solver: " + command);
    std::string output;
    char buffer[1 << 16];
    std::size_t got;
    while ((got = std::fread(buffer, 1, sizeof buffer, pipe)) > 0)
        output.append(buffer, got);
    int status = pclose(pipe);
    if (status == -1)
        fail("cannot wait for solver: " + command);
    if (WIFSIGNALED(status))
        fail("solver killed by signal " + std::to_string(WTERMSIG(status)) + ": " + command);
    if (!WIFEXITED(status) || WEXITSTATUS(status) != 0)
        fail("solver exited with status " + std::to_string(WEXITSTATUS(status)) + ": " + command);
    return output;
}

// fault list

enum class Status : std::uint8_t { pending, detected, untestable, aborted, unobservable };

const char* statusName(Status status)
{
    switch (status) {
    case Status::detected:
        return "detected";
    case Status::untestable:
        return "untestable";
    case Status::aborted:
        return "aborted";
    case Status::unobservable:
        return "unobservable";
    default:
        return "pending";
    }
}

struct Fault {
    std::uint32_t node;
    int value;
    Status status;
};

std::string faultName(const Netlist& net, const Fault& fault)
{
    return std::string(net.names[fault.node]) + " stuck at " + std::to_string(fault.value);
}

// pattern file

class PatternWriter {
public:
    PatternWriter(const Netlist& net, const std::string& path) : net(net), path(path)
    {
        if (path.empty())
            return;
        partial = path + ".partial";
        stream = std::fopen(partial.c_str(), "w");
        if (!stream)
            fail("cannot write " + partial + ": " + std::strerror(errno));
        temporaries.partialFiles.push_back(partial);
    }

    void write(const std::vector<Word>& inputValues, std::uint32_t patterns)
    {
        if (!stream)
            return;
        std::size_t width = net.inputs.size() + 1;
        lines.assign(width * patterns, '0');
        for (std::size_t i = 0; i < net.inputs.size(); ++i) {
            Word value = inputValues[i];
            for (std::uint32_t bit = 0; bit < patterns; ++bit)
                if ((value >> bit) & 1)
                    lines[bit * width + i] = '1';
        }
        for (std::uint32_t bit = 0; bit < patterns; ++bit)
            lines[bit * width + width - 1] = '\n';
        if (std::fwrite(lines.data(), 1, lines.size(), stream) != lines.size())
            fail("cannot write " + partial);
    }

    void finish()
    {
        if (!stream)
            return;
        if (std::fclose(stream) != 0)
            fail("cannot write " + partial);
        stream = nullptr;
        if (std::rename(partial.c_str(), path.c_str()) != 0)
            fail("cannot rename " + partial + ": " + std::strerror(errno));
    }

private:
    const Netlist& net;
    std::string path;
    std::string partial;
    std::string lines;
    FILE* stream = nullptr;
};

// test generation

class Generator {
public:
    Generator(const Netlist& net, std::vector<Fault>& faults, const Options& options, PatternWriter& writer)
        : net(net), faults(faults), options(options), writer(writer), simulator(net), random(options.seed),
          inputValues(net.inputs.size()), regionMark(net.size(), 0), coneMark(net.size(), 0),
          goodVariable(net.size(), 0), faultyVariable(net.size(), 0),
          pathVariable(net.size(), 0)
    {
    }

    std::uint64_t randomPatterns = 0;
    std::uint64_t deterministicPatterns = 0;

    void randomPhase()
    {
        std::vector<std::uint32_t> active;
        for (std::uint32_t i = 0; i < faults.size(); ++i)
            if (faults[i].status == Status::pending)
                active.push_back(i);

        long quiet = 0;
        for (long word = 0; word < options.maxWords && quiet < options.stall && !active.empty(); ++word) {
            for (Word& value : inputValues)
                value = random.next();
            simulator.simulate(inputValues);

            std::size_t kept = 0;
            for (std::uint32_t index : active) {
                Fault& fault = faults[index];
                if (simulator.detect(fault.node, fault.value, allOnes))
                    fault.status = Status::detected;
                else
                    active[kept++] = index;
            }
            if (kept < active.size()) {
                quiet = 0;
                randomPatterns += 64;
                writer.write(inputValues, 64);
            } else {
                ++quiet;
            }
            active.resize(kept);
        }
    }

    void deterministicPhase()
    {
        std::vector<std::uint32_t> undetected;
        for (std::uint32_t i = 0; i < faults.size(); ++i)
            if (faults[i].status == Status::pending)
                undetected.push_back(i);

        solverFile = temporaries.folder + "/fault.cnf";
        temporaries.solverFile = solverFile;
        std::fill(inputValues.begin(), inputValues.end(), 0);
        slots = 0;

        // solver patterns fill a word of 64: each fault is first simulated against the word on its
        // own region, and the whole fault list sees the word once it is full
        for (std::uint32_t index : undetected) {
            Fault& fault = faults[index];
            if (fault.status != Status::pending)
                continue;
            collectRegion(fault.node);

            if (slots > 0) {
                simulator.simulate(region, inputValues);
                if (simulator.detect(fault.node, fault.value, slotMask())) {
                    fault.status = Status::detected;
                    continue;
                }
            }

            writeFormula(fault);
            std::string output = runSolver(options.solver + " " + shellQuote(solverFile));
            Verdict verdict = readSolverOutput(output, formula.variables, model);
            if (verdict == Verdict::unsatisfiable) {
                fault.status = Status::untestable;
                continue;
            }
            if (verdict == Verdict::unknown) {
                fault.status = Status::aborted;
                continue;
            }

            std::uint32_t slot = slots++;
            addPattern(slot);
            simulator.simulate(region, inputValues);
            if (!simulator.detect(fault.node, fault.value, Word(1) << slot))
                fail("solver pattern for fault " + faultName(net, fault) + " does not detect it in simulation");
            fault.status = Status::detected;
            ++deterministicPatterns;
            if (slots == 64)
                flush(undetected);
        }
        if (slots > 0)
            flush(undetected);
        std::remove(solverFile.c_str());
    }

private:
    const Netlist& net;
    std::vector<Fault>& faults;
    const Options& options;
    PatternWriter& writer;
    Simulator simulator;
    Random random;
    std::vector<Word> inputValues;
    std::uint32_t slots = 0;

    std::vector<std::uint32_t> regionMark, coneMark;
    std::uint32_t mark = 0;
    std::vector<std::uint32_t> cone, region, stack;
    std::vector<std::uint32_t> goodVariable, faultyVariable, pathVariable;
    std::vector<std::int64_t> shows;
    Covers covers;
    Formula formula;
    std::vector<std::int8_t> model;
    std::string solverFile;

    Word slotMask() const { return slots >= 64 ? allOnes : (Word(1) << slots) - 1; }

    void collectRegion(std::uint32_t site)
    {
        if (++mark == 0) {
            std::fill(regionMark.begin(), regionMark.end(), 0);
            std::fill(coneMark.begin(), coneMark.end(), 0);
            mark = 1;
        }

        cone.clear();
        stack.assign(1, site);
        coneMark[site] = mark;
        while (!stack.empty()) {
            std::uint32_t node = stack.back();
            stack.pop_back();
            cone.push_back(node);
            for (std::uint32_t i = net.fanoutStart[node]; i < net.fanoutStart[node + 1]; ++i) {
                std::uint32_t sink = net.fanouts[i];
                if (coneMark[sink] != mark && net.reaches[sink]) {
                    coneMark[sink] = mark;
                    stack.push_back(sink);
                }
            }
        }

        region.clear();
        for (std::uint32_t node : cone) {
            regionMark[node] = mark;
            stack.push_back(node);
        }
        while (!stack.empty()) {
            std::uint32_t node = stack.back();
            stack.pop_back();
            region.push_back(node);
            for (std::uint32_t i = net.faninStart[node]; i < net.faninStart[node + 1]; ++i) {
                std::uint32_t input = net.fanins[i];
                if (regionMark[input] != mark) {
                    regionMark[input] = mark;
                    stack.push_back(input);
                }
            }
        }
        auto earlier = [this](std::uint32_t a, std::uint32_t b) { return net.position[a] < net.position[b]; };
        std::sort(region.begin(), region.end(), earlier);
        std::sort(cone.begin(), cone.end(), earlier);
    }

    // one clause per prime cube of the off-set or on-set stands for the clauses of the rows it
    // covers; with no node both 0 and 1 it says the same. variable v is "definitely 1", v + 1 "definitely 0"
    void gateClauses(std::uint32_t node, std::uint32_t output, bool faultyCopy)
    {
        std::uint32_t inputs[6];
        std::uint32_t first = net.faninStart[node];
        std::uint32_t count = net.faninStart[node + 1] - first;
        for (std::uint32_t i = 0; i < count; ++i) {
            std::uint32_t input = net.fanins[first + i];
            inputs[i] = faultyCopy && coneMark[input] == mark ? faultyVariable[input] : goodVariable[input];
        }
        const Cover& cover = covers.get(count, net.tables[node]);
        for (int side = 0; side < 2; ++side) {
            const std::vector<Cube>& cubes = side == 0 ? cover.zeros : cover.ones;
            std::int64_t claim = side == 0 ? output : output + 1;
            for (const Cube& cube : cubes) {
                formula.literal(-claim);
                for (std::uint32_t i = 0; i < count; ++i)
                    if ((cube.care >> i) & 1)
                        formula.literal(((cube.value >> i) & 1) ? inputs[i] + 1 : inputs[i]);
                formula.end();
            }
        }
    }

    // claim of a definite difference
    void differs(std::int64_t claim, std::uint32_t node, std::int64_t rise)
    {
        std::int64_t fall = rise + 1;
        std::int64_t goodOne = goodVariable[node];
        std::int64_t faultyOne = faultyVariable[node];
        formula.literal(-claim);
        formula.literal(rise);
        formula.literal(fall);
        formula.end();
        formula.pair(-rise, goodOne);
        formula.pair(-rise, faultyOne + 1);
        formula.pair(-fall, goodOne + 1);
        formula.pair(-fall, faultyOne);
    }

    void writeFormula(const Fault& fault)
    {
        formula.clear();
        std::uint32_t next = 1;
        for (std::uint32_t node : region) {
            goodVariable[node] = next;
            next += 2;
        }
        for (std::uint32_t node : cone) {
            faultyVariable[node] = next;
            next += 2;
        }

        for (std::uint32_t node : region) {
            std::int64_t one = goodVariable[node];
            std::int64_t zero = one + 1;
            switch (net.kinds[node]) {
            case Kind::input:
                formula.pair(-one, -zero);
                formula.pair(one, zero);
                break;
            case Kind::unknown:
                formula.unit(-one);
                formula.unit(-zero);
                break;
            case Kind::zero:
                formula.unit(zero);
                formula.unit(-one);
                break;
            case Kind::one:
                formula.unit(one);
                formula.unit(-zero);
                break;
            default:
                gateClauses(node, goodVariable[node], false);
                break;
            }
        }

        for (std::uint32_t node : cone) {
            std::int64_t one = faultyVariable[node];
            std::int64_t zero = one + 1;
            if (node == fault.node) {
                formula.unit(fault.value ? one : zero);
                formula.unit(fault.value ? -zero : -one);
            } else {
                gateClauses(node, faultyVariable[node], true);
            }
        }

        // detection at observed nodes
        shows.clear();
        for (std::uint32_t node : cone) {
            pathVariable[node] = next;
            next += 3;
            if (!net.observed[node])
                continue;
            std::int64_t show = next++;
            differs(show, node, next);
            next += 2;
            shows.push_back(show);
        }
        for (std::int64_t show : shows)
            formula.literal(show);
        formula.end();

        // every detecting pattern also satisfies these, like the clause "n1 or n0" of the inputs;
        // without them z3 takes seconds on cones of a few thousand nodes
        formula.unit(fault.value ? goodVariable[fault.node] + 1 : goodVariable[fault.node]);
        formula.unit(pathVariable[fault.node]);
        for (std::uint32_t node : cone) {
            std::int64_t onPath = pathVariable[node];
            differs(onPath, node, onPath + 1);
            if (net.observed[node])
                continue;
            formula.literal(-onPath);
            for (std::uint32_t i = net.fanoutStart[node]; i < net.fanoutStart[node + 1]; ++i) {
                std::uint32_t sink = net.fanouts[i];
                if (coneMark[sink] == mark)
                    formula.literal(pathVariable[sink]);
            }
            formula.end();
        }
        formula.variables = next - 1;

        FILE* stream = std::fopen(solverFile.c_str(), "w");
        if (!stream)
            fail("cannot write " + solverFile + ": " + std::strerror(errno));
        std::fprintf(stream, "p cnf %u %llu\n", formula.variables, (unsigned long long)formula.clauses);
        bool written = std::fwrite(formula.body.data(), 1, formula.body.size(), stream) == formula.body.size();
        if (std::fclose(stream) != 0 || !written)
            fail("cannot write " + solverFile);
    }

    void addPattern(std::uint32_t slot)
    {
        Word bit = Word(1) << slot;
        Word fill = 0;
        for (std::size_t i = 0; i < net.inputs.size(); ++i) {
            if (i % 64 == 0)
                fill = random.next();
            std::uint32_t node = net.inputs[i];
            bool value = (fill >> (i % 64)) & 1;
            if (regionMark[node] == mark) {
                std::uint32_t variable = goodVariable[node];
                if (model[variable] > 0)
                    value = true;
                else if (model[variable + 1] > 0)
                    value = false;
            }
            inputValues[i] = value ? inputValues[i] | bit : inputValues[i] & ~bit;
        }
    }

    // full word against open faults
    void flush(const std::vector<std::uint32_t>& undetected)
    {
        Word mask = slotMask();
        simulator.simulate(inputValues);
        for (std::uint32_t index : undetected) {
            Fault& fault = faults[index];
            if (fault.status == Status::detected || fault.status == Status::unobservable)
                continue;
            if (!simulator.detect(fault.node, fault.value, mask))
                continue;
            if (fault.status == Status::untestable)
                fail("fault " + faultName(net, fault) + " was proved untestable but a pattern detects it");
            fault.status = Status::detected;
        }
        writer.write(inputValues, slots);
        std::fill(inputValues.begin(), inputValues.end(), 0);
        slots = 0;
    }
};

void prepareWork(const Options& options)
{
    if (options.work.empty()) {
        char folder[] = "/tmp/stuck_at.XXXXXX";
        if (!mkdtemp(folder))
            fail(std::string("cannot make a work folder under /tmp: ") + std::strerror(errno));
        temporaries.folder = folder;
        temporaries.ownFolder = true;
        return;
    }
    temporaries.folder = options.work;
    if (mkdir(options.work.c_str(), 0777) == 0)
        temporaries.ownFolder = true;
    else if (errno != EEXIST)
        fail("cannot make work folder " + options.work + ": " + std::strerror(errno));
}

std::string readFile(const std::string& path)
{
    FILE* stream = std::fopen(path.c_str(), "rb");
    if (!stream)
        fail("cannot read " + path + ": " + std::strerror(errno));
    std::string text;
    char buffer[1 << 16];
    std::size_t got;
    while ((got = std::fread(buffer, 1, sizeof buffer, stream)) > 0)
        text.append(buffer, got);
    bool bad = std::ferror(stream);
    std::fclose(stream);
    if (bad)
        fail("cannot read " + path);
    return text;
}

} // namespace

int main(int argc, char** argv)
{
    auto started = std::chrono::steady_clock::now();
    Options options = parseOptions(argc, argv);

    // parse and check
    std::string text = readFile(options.input);
    std::vector<FaultLine> faultLines;
    Parser parser(options.input, text);
    Netlist net = parser.parse(faultLines);
    levelize(net, options.input);

    // distinct faults
    std::vector<Fault> faults;
    std::vector<std::uint32_t> lineFault;
    std::unordered_map<std::uint64_t, std::uint32_t> faultIndex;
    for (const FaultLine& line : faultLines) {
        std::uint64_t key = std::uint64_t(line.node) * 2 + std::uint64_t(line.value);
        auto found = faultIndex.emplace(key, std::uint32_t(faults.size()));
        if (found.second)
            faults.push_back({line.node, line.value, net.reaches[line.node] ? Status::pending : Status::unobservable});
        lineFault.push_back(found.first->second);
    }

    std::signal(SIGINT, stopOnSignal);
    std::signal(SIGTERM, stopOnSignal);
    prepareWork(options);
    PatternWriter writer(net, options.patterns);
    Generator generator(net, faults, options, writer);
    generator.randomPhase();
    generator.deterministicPhase();

    // result and summary
    std::uint64_t counts[5] = {0, 0, 0, 0, 0};
    for (std::uint32_t index : lineFault)
        ++counts[int(faults[index].status)];
    if (counts[int(Status::pending)])
        fail("internal error: faults left pending");

    if (!options.out.empty()) {
        std::string partial = options.out + ".partial";
        temporaries.partialFiles.push_back(partial);
        FILE* stream = std::fopen(partial.c_str(), "w");
        if (!stream)
            fail("cannot write " + partial + ": " + std::strerror(errno));
        std::string body;
        body += "patterns random " + std::to_string(generator.randomPatterns) + "\n";
        body += "patterns deterministic " + std::to_string(generator.deterministicPatterns) + "\n";
        for (std::size_t i = 0; i < faultLines.size(); ++i) {
            body += "fault ";
            body += net.names[faultLines[i].node];
            body += faultLines[i].value ? " 1 " : " 0 ";
            body += statusName(faults[lineFault[i]].status);
            body += '\n';
        }
        body += "done\n";
        bool written = std::fwrite(body.data(), 1, body.size(), stream) == body.size();
        if (std::fclose(stream) != 0 || !written)
            fail("cannot write " + partial);
        if (std::rename(partial.c_str(), options.out.c_str()) != 0)
            fail("cannot rename " + partial + ": " + std::strerror(errno));
    }
    writer.finish();
    removeTemporaries();

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    std::printf("stuck_at: %zu faults: %llu detected, %llu untestable, %llu aborted, %llu unobservable; "
                "%llu random and %llu deterministic patterns; %.2f s\n",
                faultLines.size(), (unsigned long long)counts[int(Status::detected)],
                (unsigned long long)counts[int(Status::untestable)], (unsigned long long)counts[int(Status::aborted)],
                (unsigned long long)counts[int(Status::unobservable)], (unsigned long long)generator.randomPatterns,
                (unsigned long long)generator.deterministicPatterns, seconds);
    return 0;
}
