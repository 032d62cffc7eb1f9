-- ============================================================================
-- scoreboard_pipeline.m
-- Scoreboard read-modify-write pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
    NUMBERS     : 8;    -- sequence numbers modulo 8 (2^16 in the design)
    HALF        : 4;
    ENTRIES     : 4;    -- scoreboard entries (4,096)
    PER_WORD    : 2;    -- entries in one SRAM word (32)
    WORDS       : 2;    -- SRAM words (128)
    AHEAD       : 1;    -- window front H+1 (H+64)
    BEHIND      : 2;    -- window back H-2 .. H-1 (H-4031)
    RESCAN      : 1;    -- scan pointer distance behind H (2,048)
    LANES       : 2;    -- lanes (4)
    LIST_DEPTH  : 1;    -- request list behind its head register (255)
    EVENTS      : 4;    -- decoder events in one run
    DRAIN       : 24;   -- cycles allowed to drain after the last event
    LATENCY     : 7;    -- cycles from vrd_valid to req_valid when idle
    BUDGET      : 9;

type
    number_t  : 0..NUMBERS-1;
    entry_t   : 0..ENTRIES-1;
    word_t    : 0..WORDS-1;
    lane_t    : 0..LANES-1;
    count_t   : 1..ENTRIES;
    wide_t    : -64..64;
    stamp_t   : 0..15;
    state_t   : enum { EMPTY, INFLIGHT, LOST, RECEIVED };
    flag_t    : enum { NONE, FORWARDED, AHEAD_SUPPRESSED };
    event_t   : enum { HEADER, GOOD, BAD_TRUSTED, BAD_UNTRUSTED, ABORT, IDLE };
    op_kind_t : enum { LANE_OP, SCAN_OP, SWEEP_OP };

    table_t   : array [entry_t] of state_t;
    word_data_t : array [0..PER_WORD-1] of state_t;

    request_t : record
        first : number_t;
        count : count_t;
    end;

    lane_flag_t : record
        flag    : flag_t;
        seq     : number_t;
        earlier : state_t;
    end;

    registers_t : record
        h_valid : boolean;
        h       : number_t;
        scan    : number_t;
        lanes   : array [lane_t] of lane_flag_t;
    end;

    slot_t : record
        valid  : boolean;
        event  : event_t;
        seq    : number_t;
        issued : boolean;
        timed  : boolean;
        stamp  : stamp_t;
    end;

    op_t : record
        valid : boolean;
        kind  : op_kind_t;
        lane  : lane_t;
        word  : word_t;
        data  : word_data_t;
        old   : number_t;
        new   : number_t;
        include : boolean;
        timed : boolean;
        stamp : stamp_t;
    end;

    write_t : record
        valid    : boolean;
        word     : word_t;
        data     : word_data_t;
        requests : 0..2;
        request  : array [0..1] of request_t;
        timed    : boolean;
        stamp    : stamp_t;
    end;

    -- Past the write stage only the order and timing of requests matter, so
    -- their contents are not kept.
    held_request_t : record
        valid   : boolean;
        timed   : boolean;
        stamp   : stamp_t;
    end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
    sram          : table_t;
    registers     : registers_t;

    inputs        : array [lane_t] of slot_t;
    open_copy     : array [lane_t] of boolean;
    arbitrated    : op_t;
    reading       : op_t;
    modifying     : op_t;
    writing       : write_t;
    list_count    : 0..LIST_DEPTH;
    head          : held_request_t;
    output        : held_request_t;

    sweep_active  : boolean;
    sweep_old     : number_t;
    sweep_new     : number_t;
    sweep_include : boolean;
    sweep_word    : word_t;
    sweep_skip    : word_t;

    -- observer state, not in the design
    reference     : table_t;
    reference_registers : registers_t;
    expected      : array [0..1] of request_t;
    expected_count : 0..2;
    events_left   : 0..EVENTS;
    exact         : boolean;
    drain_cycles  : 0..DRAIN;

-- ----------------------------------------------------------------------------
-- Scoreboard rules, shared by the pipeline and the reference
-- ----------------------------------------------------------------------------

-- Every rule touches only entries of the word named by its caller, or every
-- word when the caller passes all_words.
var
    rule_requests : 0..2;
    rule_request  : array [0..1] of request_t;
    rule_advanced : boolean;
    rule_old      : number_t;
    rule_include  : boolean;

function wrap(x : wide_t) : number_t;
begin
    return (x + 4 * NUMBERS) % NUMBERS;
end;

function distance(a : number_t; b : number_t) : number_t;
begin
    return wrap(a - b);
end;

function entry(s : number_t) : entry_t;
begin
    return s % ENTRIES;
end;

function word_of(s : number_t) : word_t;
begin
    return entry(s) / PER_WORD;
end;

function in_window(r : registers_t; s : number_t) : boolean;
begin
    return !r.h_valid | distance(s, r.h) <= AHEAD | distance(s, r.h) >= NUMBERS - BEHIND;
end;

function beyond(r : registers_t; s : number_t) : boolean;
begin
    return distance(s, r.h) >= 1 & distance(s, r.h) < HALF;
end;

function ahead_of_window(r : registers_t; s : number_t) : boolean;
begin
    return r.h_valid & distance(s, r.h) > AHEAD & distance(s, r.h) < HALF;
end;

procedure raise(first : number_t; count : count_t);
begin
    assert rule_requests < 2 "more than two requests from one operation";
    rule_request[rule_requests].first := first;
    rule_request[rule_requests].count := count;
    rule_requests := rule_requests + 1;
end;

-- clear the entries entering at the front, then mark the gap LOST
procedure sweep(var t : table_t; var r : registers_t; old : number_t; s : number_t;
                include_s : boolean; all_words : boolean; w : word_t);
var front : number_t;
    first : number_t;
    x     : number_t;
begin
    for k : 1..ENTRIES do
        if k <= distance(s, old) then
            front := wrap(old + AHEAD + k);
            if all_words | word_of(front) = w then
                t[entry(front)] := EMPTY;
                for l : lane_t do
                    if r.lanes[l].flag = FORWARDED & entry(r.lanes[l].seq) = entry(front) then
                        r.lanes[l].flag := NONE;
                        undefine r.lanes[l].seq;
                        undefine r.lanes[l].earlier;
                    end;
                end;
            end;
        end;
    end;

    first := wrap(old + 1);
    if distance(s, first) > BEHIND then
        first := wrap(s - BEHIND);
    end;
    for k : 0..ENTRIES-1 do
        x := wrap(first + k);
        if distance(s, x) >= 1 & distance(s, x) <= distance(s, first) | (include_s & x = s) then
            if all_words | word_of(x) = w then
                if t[entry(x)] = EMPTY then
                    t[entry(x)] := LOST;
                end;
            end;
        end;
    end;
end;

procedure advance(var t : table_t; var r : registers_t; s : number_t; include_s : boolean;
                  all_words : boolean; w : word_t);
var old   : number_t;
    first : number_t;
    span  : 0..NUMBERS;
begin
    old := r.h;
    sweep(t, r, old, s, include_s, all_words, w);
    r.h := s;

    first := wrap(old + 1);
    if distance(s, first) > BEHIND then
        first := wrap(s - BEHIND);
    end;
    if include_s then
        span := distance(s, first) + 1;
    else
        span := distance(s, first);
    end;
    if span > 0 then
        raise(first, span);
    end;

    if distance(s, r.scan) > BEHIND then
        r.scan := wrap(s - BEHIND);
    end;
    rule_advanced := true;
    rule_old := old;
    rule_include := include_s;
end;

procedure set_first(var r : registers_t; s : number_t);
begin
    r.h_valid := true;
    r.h := s;
    r.scan := wrap(s - RESCAN + 1);
end;

procedure lose(var t : table_t; var r : registers_t; l : lane_t);
begin
    t[entry(r.lanes[l].seq)] := LOST;
    raise(r.lanes[l].seq, 1);
end;

procedure release(var t : table_t; var r : registers_t; l : lane_t);
var e : entry_t;
    u : number_t;
begin
    e := entry(r.lanes[l].seq);
    assert t[e] = INFLIGHT "released entry is not INFLIGHT";
    if r.h_valid then
        u := wrap(r.h - BEHIND + (e - entry(wrap(r.h - BEHIND)) + ENTRIES) % ENTRIES);
        if distance(r.h, u) <= BEHIND then
            t[e] := LOST;
            raise(u, 1);
            return;
        end;
    end;
    t[e] := r.lanes[l].earlier;
end;

procedure clear_flag(var r : registers_t; l : lane_t);
begin
    r.lanes[l].flag := NONE;
    undefine r.lanes[l].seq;
    undefine r.lanes[l].earlier;
end;

procedure apply(var t : table_t; var r : registers_t; l : lane_t; event : event_t;
                v : number_t; all_words : boolean; w : word_t);
var e : entry_t;
    s : number_t;
begin
    rule_requests := 0;
    undefine rule_request;
    rule_advanced := false;
    undefine rule_old;
    undefine rule_include;

    switch event
    case HEADER:
        e := entry(v);
        clear_flag(r, l);
        if in_window(r, v) then
            if t[e] = EMPTY | t[e] = LOST then
                r.lanes[l].flag := FORWARDED;
                r.lanes[l].seq := v;
                r.lanes[l].earlier := t[e];
                t[e] := INFLIGHT;
            end;
        elsif ahead_of_window(r, v) then
            r.lanes[l].flag := AHEAD_SUPPRESSED;
            r.lanes[l].seq := v;
        end;

    case IDLE:
        if !r.h_valid then
            set_first(r, v);
        elsif beyond(r, v) then
            advance(t, r, v, true, all_words, w);
        end;

    case ABORT:
        if r.lanes[l].flag = FORWARDED then
            if r.h_valid & !in_window(r, r.lanes[l].seq) then
                release(t, r, l);
            else
                lose(t, r, l);
            end;
            clear_flag(r, l);
        end;

    else
        if r.lanes[l].flag = AHEAD_SUPPRESSED then
            s := r.lanes[l].seq;
            if event = GOOD & r.h_valid then
                if beyond(r, s) then
                    advance(t, r, s, true, all_words, w);
                end;
            end;

        elsif r.lanes[l].flag = FORWARDED then
            s := r.lanes[l].seq;
            e := entry(s);
            assert t[e] = INFLIGHT "verdict of a forwarded copy finds its entry not INFLIGHT";
            if !r.h_valid then
                if event = GOOD then
                    set_first(r, s);
                    t[e] := RECEIVED;
                elsif event = BAD_TRUSTED then
                    lose(t, r, l);
                else
                    release(t, r, l);
                end;
            elsif !in_window(r, s) then
                release(t, r, l);
                if event = GOOD & beyond(r, s) then
                    advance(t, r, s, false, all_words, w);
                    t[e] := RECEIVED;
                end;
            elsif event = GOOD then
                if beyond(r, s) then
                    advance(t, r, s, false, all_words, w);
                end;
                t[e] := RECEIVED;
            elsif event = BAD_TRUSTED then
                lose(t, r, l);
            else
                release(t, r, l);
            end;
        end;
        clear_flag(r, l);
    end;
end;

procedure apply_scan(var t : table_t; var r : registers_t);
begin
    rule_requests := 0;
    undefine rule_request;
    rule_advanced := false;
    if r.h_valid & distance(wrap(r.h - RESCAN), r.scan) < HALF then
        if t[entry(r.scan)] = LOST then
            raise(r.scan, 1);
            r.scan := wrap(r.scan + 1);
        elsif t[entry(r.scan)] != INFLIGHT then
            r.scan := wrap(r.scan + 1);
        end;
    end;
end;

-- ----------------------------------------------------------------------------
-- Pipeline helpers
-- ----------------------------------------------------------------------------

function word_view(t : table_t; w : word_t) : word_data_t;
var d : word_data_t;
begin
    for i : 0..PER_WORD-1 do
        d[i] := t[w * PER_WORD + i];
    end;
    return d;
end;

function pipeline_empty() : boolean;
begin
    return !arbitrated.valid & !reading.valid & !modifying.valid & !writing.valid
         & !sweep_active;
end;

function quiet() : boolean;
begin
    return pipeline_empty() & !head.valid & !output.valid & list_count = 0
         & forall l : lane_t do !inputs[l].valid end;
end;

function op_word(o : op_t) : word_t;
begin
    if o.kind = LANE_OP then
        if inputs[o.lane].event = HEADER | inputs[o.lane].event = IDLE then
            return word_of(inputs[o.lane].seq);
        elsif registers.lanes[o.lane].flag = NONE then
            return 0;
        else
            return word_of(registers.lanes[o.lane].seq);
        end;
    elsif o.kind = SCAN_OP then
        return word_of(registers.scan);
    else
        return o.word;
    end;
end;

procedure expect_requests();
begin
    for i : 0..1 do
        if i < rule_requests then
            assert expected_count < 2 "expected request queue overflow";
            expected[expected_count] := rule_request[i];
            expected_count := expected_count + 1;
        end;
    end;
end;

procedure check_request(q : request_t);
begin
    assert expected_count > 0 & expected[0] = q "request differs from the rules applied in order";
    expected[0] := expected[1];
    undefine expected[1];
    expected_count := expected_count - 1;
end;

procedure age(var timed : boolean; var stamp : stamp_t);
begin
    if timed then
        if stamp < 15 then
            stamp := stamp + 1;
        end;
    end;
end;

function equal_registers(a : registers_t; b : registers_t) : boolean;
begin
    if a.h_valid != b.h_valid then
        return false;
    end;
    if a.h_valid then
        if a.h != b.h | a.scan != b.scan then
            return false;
        end;
    end;
    for l : lane_t do
        if a.lanes[l].flag != b.lanes[l].flag then
            return false;
        end;
        if a.lanes[l].flag != NONE then
            if a.lanes[l].seq != b.lanes[l].seq then
                return false;
            end;
        end;
        if a.lanes[l].flag = FORWARDED then
            if a.lanes[l].earlier != b.lanes[l].earlier then
                return false;
            end;
        end;
    end;
    return true;
end;

function scan_due() : boolean;
begin
    return registers.h_valid & distance(wrap(registers.h - RESCAN), registers.scan) < HALF;
end;

function scan_in_flight() : boolean;
begin
    return (arbitrated.valid & arbitrated.kind = SCAN_OP)
         | (reading.valid & reading.kind = SCAN_OP)
         | (modifying.valid & modifying.kind = SCAN_OP);
end;

procedure pull_back(var r : registers_t; first : number_t);
begin
    if r.h_valid then
        if distance(r.scan, first) >= 1 & distance(r.scan, first) < HALF then
            r.scan := first;
        end;
    end;
end;

procedure cancel(var o : op_t);
begin
    if o.valid & o.kind = LANE_OP then
        inputs[o.lane].issued := false;
    end;
    o.valid := false;
    undefine o;
    o.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Decoder events
-- ----------------------------------------------------------------------------

-- An event offered while no other lane operation, sweep or request is under
-- way is timed from its vrd_valid cycle. A scan operation may be in flight.
function lanes_quiet() : boolean;
begin
    return !sweep_active & !head.valid & !output.valid & list_count = 0 & !writing.valid
         & forall l : lane_t do !inputs[l].valid end
         & !(arbitrated.valid & arbitrated.kind != SCAN_OP)
         & !(reading.valid & reading.kind != SCAN_OP)
         & !(modifying.valid & modifying.kind != SCAN_OP);
end;

ruleset lane : lane_t; event : event_t; v : number_t do
    rule "decoder event"
        events_left > 0
        & !inputs[lane].valid
        & ((event = HEADER | event = IDLE) = !open_copy[lane])
        & (event = HEADER | event = IDLE | v = 0)
    ==>
    var timed : boolean;
    begin
        events_left := events_left - 1;
        timed := lanes_quiet();
        for l : lane_t do
            if inputs[l].valid & !inputs[l].issued then
                inputs[l].timed := false;
                undefine inputs[l].stamp;
                exact := false;
            end;
        end;

        -- with no scan operation either, the count is exact
        if timed then
            exact := !scan_due() & pipeline_empty();
        end;
        inputs[lane].valid := true;
        inputs[lane].event := event;
        inputs[lane].seq := v;
        inputs[lane].issued := false;
        inputs[lane].timed := timed;
        if timed then
            inputs[lane].stamp := 1;
        else
            undefine inputs[lane].stamp;
        end;
        if event = HEADER | event = IDLE then
            open_copy[lane] := event = HEADER;
        end;
    end;
endruleset;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Stages are taken from the port backwards, so that each one sees the
-- registers of the previous cycle.
ruleset ready : boolean do
    rule "clock"
        true
    ==>
    var previous_write : write_t;
        modify_busy    : boolean;
        temp           : table_t;
        data           : word_data_t;
        w              : word_t;
        l              : lane_t;
        found          : boolean;
        request        : request_t;
    begin
        assert !(reading.valid & writing.valid) "SRAM read and write in one cycle";
        previous_write := writing;
        modify_busy := modifying.valid;

        -- request port
        if output.valid & ready then
            output.valid := false;
            undefine output.timed;
            undefine output.stamp;
        end;
        if head.valid & !output.valid then
            output := head;
            age(output.timed, output.stamp);
            if output.timed then
                assert output.stamp <= BUDGET "request late at the port";
                assert !exact | output.stamp = LATENCY "idle request latency differs";
                exact := false;
            end;
            head.valid := false;
            undefine head.timed;
            undefine head.stamp;
        end;
        if !head.valid & list_count > 0 then
            head.valid := true;
            head.timed := false;
            undefine head.stamp;
            list_count := list_count - 1;
        end;

        -- write and request
        if writing.valid then
            for i : 0..PER_WORD-1 do
                sram[writing.word * PER_WORD + i] := writing.data[i];
            end;
            for i : 0..1 do
                if i < writing.requests then
                    request := writing.request[i];
                    check_request(request);
                    if !head.valid & list_count = 0 then
                        head.valid := true;
                        head.timed := writing.timed & i = 0;
                        if head.timed then
                            head.stamp := writing.stamp;
                            age(head.timed, head.stamp);
                        else
                            undefine head.stamp;
                        end;
                    elsif list_count < LIST_DEPTH then
                        list_count := list_count + 1;
                    else
                        pull_back(registers, request.first);
                        pull_back(reference_registers, request.first);
                    end;
                end;
            end;
            writing.valid := false;
            undefine writing;
            writing.valid := false;
        end;

        -- modify
        if modifying.valid then
            w := modifying.word;
            data := modifying.data;
            if previous_write.valid & previous_write.word = w then
                data := previous_write.data;
            end;
            temp := sram;
            for i : 0..PER_WORD-1 do
                temp[w * PER_WORD + i] := data[i];
            end;

            writing.valid := true;
            writing.word := w;
            writing.timed := modifying.timed;
            if modifying.timed then
                writing.stamp := modifying.stamp;
                age(writing.timed, writing.stamp);
            else
                undefine writing.stamp;
            end;
            writing.requests := 0;

            if modifying.kind = SWEEP_OP then
                sweep(temp, registers, modifying.old, modifying.new, modifying.include, false, w);
                assert word_view(temp, w) = word_view(reference, w) "swept word differs from the rules";

            elsif modifying.kind = SCAN_OP & w != word_of(registers.scan) then
                -- pointer pulled back since the read; retried later

            else
                assert data = word_view(reference, w) "read word differs from the rules applied in order";
                assert equal_registers(registers, reference_registers) "registers differ from the rules";
                if modifying.kind = SCAN_OP then
                    apply_scan(reference, reference_registers);
                    expect_requests();
                    apply_scan(temp, registers);
                else
                    l := modifying.lane;
                    apply(reference, reference_registers, l, inputs[l].event, inputs[l].seq, true, 0);
                    expect_requests();
                    apply(temp, registers, l, inputs[l].event, inputs[l].seq, false, w);
                    inputs[l].valid := false;
                    undefine inputs[l];
                    inputs[l].valid := false;
                end;
                writing.requests := rule_requests;
                writing.request := rule_request;
                if modifying.timed & rule_requests = 0 then
                    exact := false;
                end;

                -- The advancing operation has already cleared and marked its own
                -- word, and a second pass would clear the entry it just set.
                if rule_advanced then
                    sweep_active := true;
                    sweep_old := rule_old;
                    sweep_new := registers.h;
                    sweep_include := rule_include;
                    sweep_skip := w;
                    if w = 0 then
                        sweep_word := 1;
                    else
                        sweep_word := 0;
                    end;
                    cancel(reading);
                    cancel(arbitrated);
                end;
            end;
            writing.data := word_view(temp, w);
            modifying.valid := false;
            undefine modifying;
            modifying.valid := false;
        end;

        -- SRAM read
        if reading.valid then
            modifying := reading;
            modifying.data := word_view(sram, reading.word);
            age(modifying.timed, modifying.stamp);
            reading.valid := false;
            undefine reading;
            reading.valid := false;
        end;

        -- A read may not share the cycle with a write, so an operation leaves
        -- arbitration only when the modify stage was empty.
        if arbitrated.valid & !modify_busy then
            reading := arbitrated;
            reading.word := op_word(arbitrated);
            age(reading.timed, reading.stamp);
            arbitrated.valid := false;
            undefine arbitrated;
            arbitrated.valid := false;
        end;

        -- arbitration: clearing sweep, then lanes by number, then the scan
        if !arbitrated.valid then
            if sweep_active then
                arbitrated.valid := true;
                arbitrated.kind := SWEEP_OP;
                arbitrated.word := sweep_word;
                arbitrated.old := sweep_old;
                arbitrated.new := sweep_new;
                arbitrated.include := sweep_include;
                arbitrated.timed := false;
                if sweep_word = WORDS - 1 | (sweep_word = WORDS - 2 & sweep_skip = WORDS - 1) then
                    sweep_active := false;
                    undefine sweep_old;
                    undefine sweep_new;
                    undefine sweep_include;
                    undefine sweep_word;
                    undefine sweep_skip;
                elsif sweep_word + 1 = sweep_skip then
                    sweep_word := sweep_word + 2;
                else
                    sweep_word := sweep_word + 1;
                end;
            else
                found := false;
                for k : lane_t do
                    if !found & inputs[k].valid & !inputs[k].issued then
                        l := k;
                        found := true;
                    end;
                end;
                if found then
                    inputs[l].issued := true;
                    arbitrated.valid := true;
                    arbitrated.kind := LANE_OP;
                    arbitrated.lane := l;
                    arbitrated.timed := inputs[l].timed;
                    if inputs[l].timed then
                        arbitrated.stamp := inputs[l].stamp;
                        age(arbitrated.timed, arbitrated.stamp);
                    end;
                elsif scan_due() & !scan_in_flight() & !(head.valid & list_count = LIST_DEPTH) then
                    arbitrated.valid := true;
                    arbitrated.kind := SCAN_OP;
                    arbitrated.timed := false;
                end;
            end;
        end;

        rule_requests := 0;
        undefine rule_request;
        rule_advanced := false;
        undefine rule_old;
        undefine rule_include;

        -- drain watchdog
        if events_left = 0 & (forall k : lane_t do !open_copy[k] end)
           & (!pipeline_empty() | exists k : lane_t do inputs[k].valid end) then
            assert drain_cycles < DRAIN "pipeline does not drain";
            drain_cycles := drain_cycles + 1;
        else
            drain_cycles := 0;
        end;
    end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
    for e : entry_t do
        sram[e] := EMPTY;
        reference[e] := EMPTY;
    end;
    registers.h_valid := false;
    undefine registers.h;
    undefine registers.scan;
    for l : lane_t do
        registers.lanes[l].flag := NONE;
        undefine registers.lanes[l].seq;
        undefine registers.lanes[l].earlier;
        inputs[l].valid := false;
        open_copy[l] := false;
    end;
    reference_registers := registers;
    arbitrated.valid := false;
    reading.valid := false;
    modifying.valid := false;
    writing.valid := false;
    list_count := 0;
    head.valid := false;
    output.valid := false;
    sweep_active := false;
    expected_count := 0;
    events_left := EVENTS;
    exact := false;
    drain_cycles := 0;
    rule_requests := 0;
    undefine rule_request;
    rule_advanced := false;
    undefine rule_old;
    undefine rule_include;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "idle pipeline holds the rules applied in order"
    pipeline_empty()
    -> (sram = reference & equal_registers(registers, reference_registers) & expected_count = 0);

