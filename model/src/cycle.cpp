// ============================================================================
// cycle.cpp
// Cycle-accurate issue of the coprocessor from a port log
// ============================================================================
#include "cycle.hpp"

#include "coproc.hpp"
#include "counters.hpp"
#include "text.hpp"

#include <algorithm>
#include <array>
#include <cstdint>
#include <deque>
#include <iterator>
#include <limits>
#include <optional>
#include <sstream>
#include <vector>

namespace hvc {

namespace {

// ----------------------------------------------------------------------------
// Sizes and pipeline distances
// ----------------------------------------------------------------------------

constexpr int engines        = Coprocessor::engines;
constexpr int threads        = Coprocessor::threads;
constexpr int global_threads = engines * threads;
constexpr int paths          = 2;
constexpr int port_count     = 2 * engines;
constexpr int queue_entries  = 2;
constexpr int starve_cycles  = 8;
constexpr int slot_history   = 8;

constexpr int64_t describe_delay    = 2;
constexpr int64_t grant_delay       = 4;
constexpr int64_t response_delay    = 5;
constexpr int64_t write_back_delay  = 6;
constexpr int64_t rewriter_distance = 1;
constexpr int64_t loader_distance   = 4;
constexpr int64_t never             = std::numeric_limits<int64_t>::max();

constexpr uint64_t stalls_limit     = 0xFFFF;
constexpr uint64_t conflicts_limit  = 0xFF;
constexpr uint64_t interlocks_limit = 0xFF;

// Ports are numbered loaders 0 to 3, then rewriters 0 to 3.
enum PortKind { loader = 0, rewriter = 1 };

int port_of(int kind, int engine) {
    return kind * engines + engine;
}

// ----------------------------------------------------------------------------
// Port log lines
// ----------------------------------------------------------------------------

// In the order of the lines within one cycle.
enum Kind {
    kind_request,
    kind_response,
    kind_handover,
    kind_load,
    kind_read,
    kind_grant,
    kind_empty,
    kind_release,
    kind_end,
};

const char* const kind_names[] = {"request", "response", "handover", "load",
                                  "read",    "grant",    "empty",    "release", "end"};

struct Event {
    int      line       = 0;
    int64_t  cycle      = 0;
    Kind     kind       = kind_end;
    int      engine     = 0;
    int      thread     = 0;
    int      code       = 0;
    uint32_t offset     = 0;
    int      size       = 0;
    int      buffer     = 0;
    int      length     = 0;
    int      codeword   = 0;
    bool     taken      = false;
    uint64_t stalls     = 0;
    uint64_t conflicts  = 0;
    uint64_t interlocks = 0;
};

Event parse_event(const Line& line) {
    Event event;
    event.line = line.number();

    if (line[0] == "end") {
        line.expect_size(2);
        event.cycle = static_cast<int64_t>(line.number(1, 0, INT64_MAX, "cycle"));
        return event;
    }

    if (line.size() < 2)
        line.fail("cycle " + line[0] + " names no event");
    event.cycle = static_cast<int64_t>(line.number(0, 0, INT64_MAX, "cycle"));
    auto name   = std::find(std::begin(kind_names), std::end(kind_names) - 1, line[1]);
    if (name == std::end(kind_names) - 1)
        line.fail("unknown event '" + line[1] + "'");
    event.kind = static_cast<Kind>(name - std::begin(kind_names));

    auto engine = [&]() { return static_cast<int>(line.number(2, 0, engines - 1, "engine")); };
    auto buffer = [&]() { return static_cast<int>(line.number(3, 0, 2 * threads - 1, "buffer")); };

    switch (event.kind) {
    case kind_request: {
        line.expect_size(8);
        std::vector<uint8_t> value;
        event.engine = engine();
        event.thread = static_cast<int>(line.number(3, 0, threads - 1, "thread"));
        event.code   = static_cast<int>(line.number(4, 0, request_release, "code"));
        event.offset = static_cast<uint32_t>(line.number(5, 0, 2047, "offset"));
        event.size   = static_cast<int>(line.number(6, 0, 31, "size"));
        if (line[7].size() != 8 || !parse_hex_bytes(line[7], value))
            line.fail("value '" + line[7] + "' is not eight hex digits");
        break;
    }
    case kind_response:
        line.expect_size(3);
        event.engine = engine();
        break;
    case kind_handover:
        line.expect_size(5);
        event.engine = engine();
        event.buffer = buffer();
        event.length = static_cast<int>(line.number(4, 0, window_bytes, "length"));
        break;
    case kind_load:
    case kind_read:
        line.expect_size(6);
        event.engine   = engine();
        event.buffer   = buffer();
        event.codeword = static_cast<int>(line.number(4, 0, window_codewords - 1, "codeword"));
        event.taken    = line.number(5, 0, 1, "taken") != 0;
        break;
    case kind_grant:
        line.expect_size(3);
        event.thread = static_cast<int>(line.number(2, 0, global_threads - 1, "thread"));
        break;
    case kind_empty:
        line.expect_size(2);
        break;
    case kind_release:
        line.expect_size(7);
        event.engine     = engine();
        event.buffer     = buffer();
        event.stalls     = line.number(4, 0, stalls_limit, "stalls");
        event.conflicts  = line.number(5, 0, conflicts_limit, "conflicts");
        event.interlocks = line.number(6, 0, interlocks_limit, "interlocks");
        break;
    case kind_end:
        break;
    }
    return event;
}

// The lines of one cycle, at most one of each kind per engine or port.
struct Inputs {
    std::array<const Event*, engines>    request{};
    std::array<const Event*, engines>    response{};
    std::array<const Event*, engines>    handover{};
    std::array<const Event*, engines>    release{};
    std::array<const Event*, port_count> offer{};
    std::vector<const Event*>            offers;
    const Event*                         grant = nullptr;
    const Event*                         empty = nullptr;
};

// ----------------------------------------------------------------------------
// Issue state
// ----------------------------------------------------------------------------

struct Request {
    int64_t  taken      = 0;
    int      code       = 0;
    uint32_t offset     = 0;
    int      size       = 0;
    bool     granted    = false;
    uint64_t interlocks = 0;
    uint64_t conflicts  = 0;
};

struct Thread {
    std::deque<Request> queue;
    RequestDescription  description;
    bool                described    = false;
    int                 buffer       = 0;
    int                 start        = load_start;
    int                 length       = 0;
    std::array<int, 2>  handed{};
    int64_t             busy_from    = 0;
    int64_t             busy_through = -1;
    uint64_t            stalls       = 0;
    uint64_t            conflicts    = 0;
    uint64_t            interlocks   = 0;

    bool busy(int64_t cycle) const { return cycle >= busy_from && cycle <= busy_through; }
    bool eligible(int64_t cycle) const { return described && !queue.front().granted && !busy(cycle); }
};

struct Describer {
    int last    = threads - 1;
    int forming = -1;
};

struct Port {
    int64_t waited   = 0;
    bool    reserved = false;
    int64_t freed    = -1;
};

struct SlotUse {
    uint8_t reads  = 0;
    uint8_t writes = 0;
};

struct Response {
    int     thread  = 0;
    int64_t offered = 0;
};

struct Release {
    int      engine     = 0;
    int      buffer     = 0;
    uint64_t stalls     = 0;
    uint64_t conflicts  = 0;
    uint64_t interlocks = 0;

    std::string text() const {
        return "release " + std::to_string(engine) + " " + std::to_string(buffer) + " " +
               std::to_string(stalls) + " " + std::to_string(conflicts) + " " +
               std::to_string(interlocks);
    }
};

struct Decision {
    int  thread  = -1;
    bool second  = false;
    bool empty   = false;
    int  reserve = -1;

    std::string text() const {
        if (empty)
            return "empty";
        return thread < 0 ? "none" : "thread " + std::to_string(thread);
    }
};

class Issue {
public:
    explicit Issue(std::string path) : path_(std::move(path)) {}

    void        step(int64_t cycle, const Inputs& inputs);
    std::string output() const;

private:
    using Eligible = std::array<bool, global_threads>;
    using Taken    = std::array<bool, port_count>;

    Decision decide(const Eligible& eligible) const;
    Taken    arbitrate(int64_t cycle, const Inputs& inputs);
    int      choose(int kind, int path, int64_t cycle, const std::array<bool, engines>& can_take) const;
    bool     freed(int port, int64_t cycle) const;
    bool     starved(int port) const { return ports_[static_cast<size_t>(port)].waited >= starve_cycles; }

    void compare(int64_t cycle, const Inputs& inputs, const Decision& decision, const Taken& taken,
                 const std::optional<Release>& release) const;
    void count_waits(int64_t cycle, const Decision& decision, const Eligible& eligible);
    void update_ports(int64_t cycle, const Inputs& inputs, const Decision& decision, const Taken& taken);
    void describe(int64_t cycle);
    void apply_grant(int64_t cycle, const Decision& decision);
    void take_inputs(int64_t cycle, const Inputs& inputs);

    [[noreturn]] void differ(int64_t cycle, const Event* event, const std::string& what,
                             const std::string& logged, const std::string& model) const;

    SlotUse& slot_at(int64_t cycle) { return slots_[static_cast<size_t>(cycle & (slot_history - 1))]; }
    Thread&  thread(int engine, int local) { return threads_[static_cast<size_t>(threads * engine + local)]; }

    std::string                               path_;
    std::array<Thread, global_threads>        threads_{};
    std::array<Describer, engines>            describers_{};
    std::array<std::deque<Response>, engines> responses_{};
    std::array<Port, port_count>              ports_{};
    std::array<SlotUse, slot_history>         slots_{};
    std::array<std::array<int, paths>, 2>     last_served_{{{-1, -1}, {-1, -1}}};
    std::array<int, 2>                        tie_first_{};
    std::optional<Release>                    due_release_;   // granted in the cycle before
    std::optional<Release>                    shown_release_;  // release_valid in this cycle
    std::vector<Release>                      releases_;
    int                                       second_slot_   = -1;
    int                                       last_granted_  = global_threads - 1;
    int                                       last_reserved_ = port_count - 1;

    uint64_t requests_         = 0;
    uint64_t slot_count_       = 0;
    uint64_t bank_conflicts_   = 0;
    uint64_t interlock_stalls_ = 0;
    uint64_t starved_          = 0;
};

// ----------------------------------------------------------------------------
// Grant and empty grant
// ----------------------------------------------------------------------------

Decision Issue::decide(const Eligible& eligible) const {
    Decision decision;
    if (second_slot_ >= 0) {
        decision.thread = second_slot_;
        decision.second = true;
        return decision;
    }

    for (int i = 1; i <= port_count; ++i) {
        int port = (last_reserved_ + i) % port_count;
        if (starved(port) && !ports_[static_cast<size_t>(port)].reserved) {
            decision.empty   = true;
            decision.reserve = port;
            return decision;
        }
    }

    for (int i = 1; i <= global_threads; ++i) {
        int thread = (last_granted_ + i) % global_threads;
        if (eligible[static_cast<size_t>(thread)]) {
            decision.thread = thread;
            break;
        }
    }
    return decision;
}

// ----------------------------------------------------------------------------
// Loader and rewriter paths
// ----------------------------------------------------------------------------

bool Issue::freed(int port, int64_t cycle) const {
    const Port& state = ports_[static_cast<size_t>(port)];
    return state.reserved && state.freed == cycle;
}

// Freed by an empty grant first, then waited 8 cycles, then not served last.
int Issue::choose(int kind, int path, int64_t cycle, const std::array<bool, engines>& can_take) const {
    int  first        = 2 * path;
    int  second       = first + 1;
    bool first_ready  = can_take[static_cast<size_t>(first)];
    bool second_ready = can_take[static_cast<size_t>(second)];
    if (!first_ready || !second_ready)
        return first_ready ? first : (second_ready ? second : -1);

    if (freed(port_of(kind, first), cycle))
        return first;
    if (freed(port_of(kind, second), cycle))
        return second;

    bool first_starved  = starved(port_of(kind, first));
    bool second_starved = starved(port_of(kind, second));
    if (first_starved != second_starved)
        return first_starved ? first : second;
    return last_served_[static_cast<size_t>(kind)][static_cast<size_t>(path)] == first ? second : first;
}

Issue::Taken Issue::arbitrate(int64_t cycle, const Inputs& inputs) {
    Taken taken{};

    for (int kind = loader; kind <= rewriter; ++kind) {
        uint8_t blocked = kind == loader ? slot_at(cycle - loader_distance).writes
                                         : slot_at(cycle - rewriter_distance).reads;
        auto offer = [&](int engine) { return inputs.offer[static_cast<size_t>(port_of(kind, engine))]; };
        auto bank  = [&](int engine) { return bank_of_codeword(offer(engine)->codeword); };

        std::array<bool, engines> can_take{};
        for (int engine = 0; engine < engines; ++engine)
            can_take[static_cast<size_t>(engine)] = offer(engine) && !((blocked >> bank(engine)) & 1);

        std::array<int, paths> chosen{};
        for (int path = 0; path < paths; ++path)
            chosen[static_cast<size_t>(path)] = choose(kind, path, cycle, can_take);

        // same bank on both paths
        if (chosen[0] >= 0 && chosen[1] >= 0 && bank(chosen[0]) == bank(chosen[1])) {
            // A win by a freed cycle leaves the order of later ties as it was.
            int  winner    = tie_first_[static_cast<size_t>(kind)];
            bool by_freed  = true;
            if (freed(port_of(kind, chosen[0]), cycle))
                winner = 0;
            else if (freed(port_of(kind, chosen[1]), cycle))
                winner = 1;
            else
                by_freed = false;

            int  loser   = 1 - winner;
            int  partner = chosen[static_cast<size_t>(loser)] ^ 1;
            bool other   = can_take[static_cast<size_t>(partner)] &&
                           bank(partner) != bank(chosen[static_cast<size_t>(winner)]);
            chosen[static_cast<size_t>(loser)] = other ? partner : -1;
            if (!by_freed)
                tie_first_[static_cast<size_t>(kind)] = loser;
        }

        for (int path = 0; path < paths; ++path) {
            int engine = chosen[static_cast<size_t>(path)];
            if (engine < 0)
                continue;
            taken[static_cast<size_t>(port_of(kind, engine))]                  = true;
            last_served_[static_cast<size_t>(kind)][static_cast<size_t>(path)] = engine;
        }

        for (int engine = 0; engine < engines; ++engine)
            if (offer(engine) && !taken[static_cast<size_t>(port_of(kind, engine))] &&
                ((blocked >> bank(engine)) & 1))
                ++bank_conflicts_;
    }
    return taken;
}

// ----------------------------------------------------------------------------
// Logged outputs
// ----------------------------------------------------------------------------

void Issue::differ(int64_t cycle, const Event* event, const std::string& what,
                   const std::string& logged, const std::string& model) const {
    std::string where = path_ + (event ? ":" + std::to_string(event->line) : std::string());
    throw ModelError(where + ": cycle " + std::to_string(cycle) + ": " + what + " logged " + logged +
                     ", model " + model);
}

// In the order of the log: TAKEN values, grant or empty grant, releases.
void Issue::compare(int64_t cycle, const Inputs& inputs, const Decision& decision, const Taken& taken,
                    const std::optional<Release>& release) const {
    for (const Event* offer : inputs.offers) {
        int  kind  = offer->kind == kind_load ? loader : rewriter;
        bool model = taken[static_cast<size_t>(port_of(kind, offer->engine))];
        if (offer->taken != model)
            differ(cycle, offer, std::string(kind_names[offer->kind]) + " " + std::to_string(offer->engine) +
                   " TAKEN", std::to_string(offer->taken), std::to_string(model));
    }

    Decision logged;
    logged.thread = inputs.grant ? inputs.grant->thread : -1;
    logged.empty  = inputs.empty != nullptr;
    if (logged.thread != decision.thread || logged.empty != decision.empty)
        differ(cycle, inputs.grant ? inputs.grant : inputs.empty, "grant", logged.text(), decision.text());

    for (int engine = 0; engine < engines; ++engine) {
        const Event* line  = inputs.release[static_cast<size_t>(engine)];
        bool         model = release && release->engine == engine;
        if (!line && !model)
            continue;
        std::string logged_text = "none";
        if (line)
            logged_text =
                Release{engine, line->buffer, line->stalls, line->conflicts, line->interlocks}.text();
        std::string model_text = model ? release->text() : "none";
        if (logged_text != model_text)
            differ(cycle, line, "release of engine " + std::to_string(engine), logged_text, model_text);
    }
}

// ----------------------------------------------------------------------------
// Statistics and port state
// ----------------------------------------------------------------------------

// Every request counts from its earliest grant to the grant of its first slot.
void Issue::count_waits(int64_t cycle, const Decision& decision, const Eligible& eligible) {
    for (int t = 0; t < global_threads; ++t) {
        Thread& state = threads_[static_cast<size_t>(t)];
        bool    busy  = state.busy(cycle);
        for (size_t entry = 0; entry < state.queue.size(); ++entry) {
            Request& request = state.queue[entry];
            bool     head    = entry == 0;
            if (request.granted || cycle < request.taken + grant_delay || (head && decision.thread == t))
                continue;
            if (busy)
                ++request.interlocks;
            if (head && eligible[static_cast<size_t>(t)] && decision.empty)
                ++request.conflicts;
        }
    }
}

// A port reserved and taken in the same cycle keeps no reservation.
void Issue::update_ports(int64_t cycle, const Inputs& inputs, const Decision& decision, const Taken& taken) {
    for (int port = 0; port < port_count; ++port) {
        Port& state = ports_[static_cast<size_t>(port)];
        if (taken[static_cast<size_t>(port)]) {
            state.waited   = 0;
            state.reserved = false;
        } else {
            state.waited = inputs.offer[static_cast<size_t>(port)] ? state.waited + 1 : 0;
        }
    }

    if (decision.reserve < 0)
        return;
    last_reserved_ = decision.reserve;
    if (taken[static_cast<size_t>(decision.reserve)])
        return;
    Port& state    = ports_[static_cast<size_t>(decision.reserve)];
    state.reserved = true;
    state.freed    = cycle + (decision.reserve < engines ? loader_distance : rewriter_distance);
}

// ----------------------------------------------------------------------------
// Describers
// ----------------------------------------------------------------------------

// DC of the thread picked in the cycle before, then DS of the next one.
void Issue::describe(int64_t cycle) {
    for (int engine = 0; engine < engines; ++engine) {
        Describer& describer = describers_[static_cast<size_t>(engine)];
        if (describer.forming >= 0) {
            Thread&        state = thread(engine, describer.forming);
            const Request& head  = state.queue.front();
            state.description =
                describe_request(head.code, head.offset, head.size, state.start, state.length);
            state.described   = true;
        }

        describer.forming = -1;
        for (int i = 1; i <= threads; ++i) {
            int     local = (describer.last + i) % threads;
            Thread& state = thread(engine, local);
            if (!state.described && !state.queue.empty() && !state.queue.front().granted &&
                state.queue.front().taken + describe_delay <= cycle) {
                describer.forming = local;
                describer.last    = local;
                break;
            }
        }
    }
}

// ----------------------------------------------------------------------------
// Grant effects
// ----------------------------------------------------------------------------

void Issue::apply_grant(int64_t cycle, const Decision& decision) {
    SlotUse& use = slot_at(cycle);
    use          = SlotUse{};
    second_slot_ = -1;
    due_release_.reset();

    if (decision.empty)
        ++starved_;
    if (decision.thread < 0)
        return;

    int                       engine      = decision.thread / threads;
    Thread&                   state       = threads_[static_cast<size_t>(decision.thread)];
    Request&                  request     = state.queue.front();
    const RequestDescription& description = state.description;

    use.reads  = word_banks(description.words[decision.second ? 1 : 0]);
    use.writes = description.writes ? use.reads : 0;
    ++slot_count_;
    last_granted_ = decision.thread;

    if (!decision.second) {
        request.granted = true;
        state.stalls += static_cast<uint64_t>(cycle - (request.taken + grant_delay));
        state.conflicts += request.conflicts;
        state.interlocks += request.interlocks;
        ++requests_;
        interlock_stalls_ += request.interlocks;

        // busy until write-back or until the response is taken
        state.start     = description.start;
        state.length    = description.length;
        state.busy_from = cycle + 1;
        if (request.code == request_modify || request.code == request_insert ||
            request.code == request_delete) {
            state.busy_through = cycle + write_back_delay + description.slots - 1;
        } else {
            state.busy_through = never;
            responses_[static_cast<size_t>(engine)].push_back({decision.thread, cycle + response_delay});
        }

        if (request.code == request_release) {
            Release release;
            release.engine     = engine;
            release.buffer     = 2 * (decision.thread % threads) + state.buffer;
            release.stalls     = std::min(state.stalls, stalls_limit);
            release.conflicts  = std::min(state.conflicts, conflicts_limit);
            release.interlocks = std::min(state.interlocks, interlocks_limit);
            releases_.push_back(release);
            due_release_ = release;

            state.buffer ^= 1;
            state.start      = load_start;
            state.length     = state.handed[static_cast<size_t>(state.buffer)];
            state.stalls     = 0;
            state.conflicts  = 0;
            state.interlocks = 0;
        }

        if (description.slots > 1) {
            second_slot_ = decision.thread;
            return;
        }
    }

    state.queue.pop_front();
    state.described = false;
}

// ----------------------------------------------------------------------------
// Responses, handovers and requests taken
// ----------------------------------------------------------------------------

void Issue::take_inputs(int64_t cycle, const Inputs& inputs) {
    for (int engine = 0; engine < engines; ++engine) {
        const Event* line = inputs.response[static_cast<size_t>(engine)];
        if (!line)
            continue;
        std::deque<Response>& offered = responses_[static_cast<size_t>(engine)];
        if (offered.empty() || offered.front().offered > cycle)
            differ(cycle, line, "response of engine " + std::to_string(engine), "taken", "none offered");
        threads_[static_cast<size_t>(offered.front().thread)].busy_through = cycle;
        offered.pop_front();
    }

    // A handover into the current buffer discards a description formed in
    // the same cycle, because that one read the old start and length.
    for (int engine = 0; engine < engines; ++engine) {
        const Event* line = inputs.handover[static_cast<size_t>(engine)];
        if (!line)
            continue;
        int     buffer = line->buffer % 2;
        Thread& state  = thread(engine, line->buffer / 2);
        state.handed[static_cast<size_t>(buffer)] = line->length;
        if (buffer == state.buffer) {
            state.start     = load_start;
            state.length    = line->length;
            state.described = false;
        }
    }

    // Edit sizes use the low bits of the size field. An edit offset above 255
    // is kept whole, so that it is refused as the specification's range error.
    for (int engine = 0; engine < engines; ++engine) {
        const Event* line = inputs.request[static_cast<size_t>(engine)];
        if (!line)
            continue;
        Thread& state = thread(engine, line->thread);
        if (state.queue.size() >= queue_entries)
            throw ModelError(path_ + ":" + std::to_string(line->line) + ": cycle " + std::to_string(cycle) +
                             ": request into the full queue of engine " + std::to_string(engine) +
                             " thread " + std::to_string(line->thread));

        bool    edit = line->code == request_insert || line->code == request_delete;
        Request request;
        request.taken  = cycle;
        request.code   = line->code;
        request.offset = line->offset;
        request.size   = (edit ? (line->size & 7) : line->size) + 1;
        state.queue.push_back(request);
    }
}

// ----------------------------------------------------------------------------
// One cycle
// ----------------------------------------------------------------------------

// Decisions use the state registered at the end of the cycle before.
void Issue::step(int64_t cycle, const Inputs& inputs) {
    // release_valid comes in cycle g + 2 of the RELEASE grant (section 4.4).
    std::optional<Release> release = shown_release_;
    shown_release_                 = due_release_;
    Eligible               eligible{};
    for (int t = 0; t < global_threads; ++t)
        eligible[static_cast<size_t>(t)] = threads_[static_cast<size_t>(t)].eligible(cycle);

    Decision decision = decide(eligible);
    Taken    taken    = arbitrate(cycle, inputs);
    compare(cycle, inputs, decision, taken, release);

    count_waits(cycle, decision, eligible);
    update_ports(cycle, inputs, decision, taken);
    describe(cycle);
    apply_grant(cycle, decision);
    take_inputs(cycle, inputs);
}

std::string Issue::output() const {
    std::ostringstream out;
    for (const Release& release : releases_)
        out << release.text() << "\n";

    static const char* names[] = {"requests", "slots", "bank_conflicts", "interlock_stalls", "starved"};
    const uint64_t     values[] = {requests_, slot_count_, bank_conflicts_, interlock_stalls_, starved_};
    CounterBook        book;
    for (size_t i = 0; i < std::size(names); ++i) {
        book.declare(std::string("coproc.") + names[i]);
        book.add(std::string("coproc.") + names[i], values[i]);
    }
    book.write(out);
    return out.str();
}

}  // namespace

// ----------------------------------------------------------------------------
// Port log runner
// ----------------------------------------------------------------------------

std::string run_cycle(const std::string& path) {
    std::vector<Line>  lines = read_lines(path);
    std::vector<Event> events;
    events.reserve(lines.size());

    // order and end
    for (const Line& line : lines) {
        if (!events.empty() && events.back().kind == kind_end)
            line.fail("line after the end line");
        Event event = parse_event(line);
        if (!events.empty()) {
            const Event& last = events.back();
            if (event.cycle < last.cycle)
                line.fail("cycle " + std::to_string(event.cycle) + " after cycle " +
                          std::to_string(last.cycle));
            if (event.cycle == last.cycle && event.kind < last.kind)
                line.fail(std::string("'") + kind_names[event.kind] + "' after '" + kind_names[last.kind] +
                          "' in cycle " + std::to_string(event.cycle));
        }
        events.push_back(event);
    }
    if (events.empty() || events.back().kind != kind_end)
        throw ModelError(path + ":" + std::to_string(lines.empty() ? 0 : lines.back().number()) +
                         ": the log has no end line");

    Issue  issue(path);
    size_t next = 0;
    for (int64_t cycle = 0; cycle <= events.back().cycle; ++cycle) {
        Inputs inputs;
        for (; events[next].cycle == cycle && events[next].kind != kind_end; ++next) {
            const Event&  event  = events[next];
            size_t        engine = static_cast<size_t>(event.engine);
            const Event** slot   = nullptr;
            switch (event.kind) {
            case kind_request:  slot = &inputs.request[engine]; break;
            case kind_response: slot = &inputs.response[engine]; break;
            case kind_handover: slot = &inputs.handover[engine]; break;
            case kind_load:     slot = &inputs.offer[engine]; break;
            case kind_read:     slot = &inputs.offer[engines + engine]; break;
            case kind_grant:    slot = &inputs.grant; break;
            case kind_empty:    slot = &inputs.empty; break;
            case kind_release:  slot = &inputs.release[engine]; break;
            case kind_end:      break;
            }
            if (*slot)
                lines[next].fail(std::string("second ") + kind_names[event.kind] + " line in cycle " +
                                 std::to_string(cycle));
            if (event.kind == kind_empty && inputs.grant)
                lines[next].fail("grant and empty grant in cycle " + std::to_string(cycle));
            *slot = &event;
            if (event.kind == kind_load || event.kind == kind_read)
                inputs.offers.push_back(&event);
        }
        issue.step(cycle, inputs);
    }
    return issue.output();
}

}  // namespace hvc
