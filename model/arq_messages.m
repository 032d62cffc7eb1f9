-- ============================================================================
-- arq_messages.m
-- ARQ message model at a reduced window
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
    NUMBERS     : 8;    -- sequence numbers modulo 8 (2^16 in the design)
    HALF        : 4;    -- beyond or behind, split at half the number space
    ENTRIES     : 4;    -- scoreboard entries (4,096)
    AHEAD       : 1;    -- window front H+1 (H+64)
    BEHIND      : 2;    -- window back H-2 .. H-1 (H-4031)
    RESCAN      : 1;    -- scan pointer distance behind H (2,048)
    LANES       : 2;    -- lanes (4)
    LIST_DEPTH  : 1;    -- request list entries (256)
    LEAD        : 2;    -- host runs at most this far ahead of H
    HOST_KEEP   : 3;    -- host holds its 3 newest segments for resending

type
    number_t  : 0..NUMBERS-1;
    entry_t   : 0..ENTRIES-1;
    lane_t    : 0..LANES-1;
    count_t   : 1..ENTRIES;
    fate_t    : enum { TRUE_NUMBER, SAME_ENTRY, LOST_COPY };
    wide_t    : -64..64;
    state_t   : enum { EMPTY, INFLIGHT, LOST, RECEIVED };
    kind_t    : enum { DATA, IDLE_NUMBER, IDLE_NONE };
    flag_t    : enum { NONE, FORWARDED, AHEAD_SUPPRESSED };
    verdict_t : enum { GOOD, BAD_TRUSTED, BAD_UNTRUSTED };

    request_t : record
        first : number_t;
        count : count_t;
    end;

    lane_record_t : record
        busy        : boolean;
        kind        : kind_t;
        seq         : number_t;
        garbled     : boolean;
        flag        : flag_t;
        earlier     : state_t;
        resent      : boolean;
    end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
    board        : array [entry_t] of state_t;
    owed         : array [entry_t] of boolean;
    h_valid      : boolean;
    h            : number_t;
    scan         : number_t;
    list         : array [0..LIST_DEPTH-1] of request_t;
    list_count   : 0..LIST_DEPTH;
    lanes        : array [lane_t] of lane_record_t;

    next_lane    : lane_t;
    tx_valid     : boolean;
    tx_n         : number_t;
    newest       : number_t;
    held         : 0..HOST_KEEP;
    resend_first : number_t;
    resend_count : 0..ENTRIES;

    -- observer state, not in the design
    delivered    : array [entry_t] of boolean;
    asked        : array [entry_t] of boolean;
    base_valid   : boolean;
    base         : number_t;
    h_reference  : number_t;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------------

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

function in_window(s : number_t) : boolean;
begin
    return !h_valid | distance(s, h) <= AHEAD | distance(s, h) >= NUMBERS - BEHIND;
end;

function beyond(s : number_t) : boolean;
begin
    return distance(s, h) >= 1 & distance(s, h) < HALF;
end;

function ahead_of_window(s : number_t) : boolean;
begin
    return h_valid & distance(s, h) > AHEAD & distance(s, h) < HALF;
end;

function behind_window(s : number_t) : boolean;
begin
    return h_valid & distance(s, h) >= HALF & distance(s, h) < NUMBERS - BEHIND;
end;

function scan_passed(s : number_t) : boolean;
begin
    return h_valid & distance(scan, s) >= 1 & distance(scan, s) < HALF;
end;

-- Numbers at or below the first H after a reset are never requested.
function excused(s : number_t) : boolean;
begin
    return !h_valid | (base_valid & distance(base, s) < HALF);
end;

function scan_can_step() : boolean;
begin
    return h_valid
         & distance(wrap(h - RESCAN), scan) < HALF
         & !(board[entry(scan)] = LOST & list_count = LIST_DEPTH)
         & board[entry(scan)] != INFLIGHT;
end;

-- ----------------------------------------------------------------------------
-- Requests
-- ----------------------------------------------------------------------------

procedure push_request(first : number_t; count : count_t);
var x : number_t;
begin
    for k : 0..ENTRIES-1 do
        if k < count then
            x := wrap(first + k);
            assert board[entry(x)] != RECEIVED "RECEIVED number requested";
        end;
    end;

    if list_count < LIST_DEPTH then
        list[list_count].first := first;
        list[list_count].count := count;
        list_count := list_count + 1;
        for k : 0..ENTRIES-1 do
            if k < count then
                x := wrap(first + k);
                asked[entry(x)] := true;
                if board[entry(x)] = LOST then
                    owed[entry(x)] := false;
                end;
            end;
        end;

    -- A request dropped behind the scan pointer pulls the pointer back to
    -- its number, or the scan would never see that entry again.
    elsif scan_passed(first) then
        scan := first;
    end;
end;

procedure mark_lost(s : number_t);
begin
    board[entry(s)] := LOST;
    owed[entry(s)] := true;
end;

-- ----------------------------------------------------------------------------
-- Window movement
-- ----------------------------------------------------------------------------

procedure expire(leaving : number_t);
var e : entry_t;
begin
    e := entry(leaving);
    if board[e] = RECEIVED then
        assert delivered[e] "RECEIVED entry without a good delivery";
    end;
    if !excused(leaving) & !delivered[e] then
        if board[e] = LOST then
            assert !owed[e] | !scan_passed(leaving) "LOST number left the window unrequested";
        elsif board[e] = EMPTY then
            error "EMPTY number left the window unrequested";
        else
            for l : lane_t do
                if lanes[l].busy & lanes[l].flag = FORWARDED & entry(lanes[l].seq) = e then
                    if lanes[l].earlier = LOST then
                        assert !owed[e] | !scan_passed(leaving) "LOST number left the window unrequested";
                    else
                        assert asked[e] | (lanes[l].resent & !lanes[l].garbled) "INFLIGHT number left the window before any request";
                    end;
                end;
            end;
        end;
    end;
end;

procedure set_first(s : number_t);
begin
    h_valid := true;
    h := s;
    h_reference := s;
    scan := wrap(s - RESCAN + 1);
    base_valid := true;
    base := s;
end;

procedure advance(s : number_t; include_s : boolean);
var old   : number_t;
    front : number_t;
    first : number_t;
    last  : number_t;
    span  : 0..NUMBERS;
    x     : number_t;
begin
    old := h;

    -- clear the entries entering at the front
    for k : 1..ENTRIES do
        if k <= distance(s, old) then
            front := wrap(old + AHEAD + k);
            expire(wrap(front - ENTRIES));
            board[entry(front)] := EMPTY;
            owed[entry(front)] := false;
            delivered[entry(front)] := false;
            asked[entry(front)] := false;
            for l : lane_t do
                if lanes[l].busy & lanes[l].flag = FORWARDED & entry(lanes[l].seq) = entry(front) then
                    lanes[l].flag := NONE;
                    undefine lanes[l].earlier;
                end;
            end;
        end;
    end;

    h := s;
    h_reference := s;

    -- gap range, clipped to the new window
    first := wrap(old + 1);
    if distance(s, first) > BEHIND then
        first := wrap(s - BEHIND);
    end;
    if include_s then
        last := s;
    else
        last := wrap(s - 1);
    end;
    if distance(s, first) = 0 & !include_s then
        span := 0;
    else
        span := distance(last, first) + 1;
    end;

    for k : 0..ENTRIES-1 do
        if k < span then
            x := wrap(first + k);
            if board[entry(x)] = EMPTY then
                mark_lost(x);
            end;
        end;
    end;
    if span > 0 then
        push_request(first, span);
    end;

    -- scan pointer cannot fall behind the window
    if distance(s, scan) > BEHIND then
        scan := wrap(s - BEHIND);
    end;

    -- numbers up to the first H after reset have all left the window
    if base_valid then
        if distance(s, base) > BEHIND then
            base_valid := false;
            undefine base;
        end;
    end;
end;

procedure finish_lane(l : lane_t);
begin
    lanes[l].busy := false;
    undefine lanes[l].kind;
    undefine lanes[l].seq;
    undefine lanes[l].garbled;
    undefine lanes[l].flag;
    undefine lanes[l].earlier;
    undefine lanes[l].resent;
end;

procedure receive(s : number_t);
begin
    assert !delivered[entry(s)] "number delivered twice with good status";
    delivered[entry(s)] := true;
    board[entry(s)] := RECEIVED;
end;

-- A copy that took a LOST entry gives it back LOST with no new debt, since
-- the number was requested when it was first lost.
procedure lose(l : lane_t);
begin
    if lanes[l].earlier = LOST then
        board[entry(lanes[l].seq)] := LOST;
    else
        mark_lost(lanes[l].seq);
    end;
    push_request(lanes[l].seq, 1);
end;

-- A released entry stands for the window's own number, which differs from
-- the copy's number when the copy was forwarded before H was set.
procedure release(l : lane_t);
var e : entry_t;
    u : number_t;
begin
    e := entry(lanes[l].seq);
    assert board[e] = INFLIGHT "released entry is not INFLIGHT";
    if h_valid then
        u := wrap(h - BEHIND + (entry(lanes[l].seq) - entry(wrap(h - BEHIND)) + ENTRIES) % ENTRIES);
        if distance(h, u) <= BEHIND then
            if lanes[l].earlier = LOST then
                board[e] := LOST;
            else
                mark_lost(u);
            end;
            push_request(u, 1);
            return;
        end;
    end;
    board[e] := lanes[l].earlier;
end;

-- ----------------------------------------------------------------------------
-- Header at the receiver
-- ----------------------------------------------------------------------------

procedure take_header(l : lane_t; kind : kind_t; s : number_t; fate : fate_t; resent : boolean);
var e : entry_t;
    v : number_t;
begin
    lanes[l].busy := true;
    lanes[l].kind := kind;
    lanes[l].flag := NONE;
    lanes[l].garbled := fate != TRUE_NUMBER;
    lanes[l].resent := resent;
    undefine lanes[l].earlier;

    if kind = IDLE_NONE then
        undefine lanes[l].seq;
    elsif kind = IDLE_NUMBER then
        lanes[l].seq := s;
    else
        -- a header that fails its check reads the number sharing its entry
        switch fate
        case TRUE_NUMBER: v := s;
        case SAME_ENTRY:  v := wrap(s + ENTRIES);
        end;
        lanes[l].seq := v;

        e := entry(v);
        if in_window(v) then
            if board[e] = EMPTY | board[e] = LOST then
                lanes[l].earlier := board[e];
                lanes[l].flag := FORWARDED;
                board[e] := INFLIGHT;
            end;
        elsif ahead_of_window(v) then
            lanes[l].flag := AHEAD_SUPPRESSED;
        end;
    end;
end;

-- ----------------------------------------------------------------------------
-- Sender and host
-- ----------------------------------------------------------------------------

-- The dealt copy reaches its lane decoder at once, because the lanes keep
-- dealing order and only the verdicts of different lanes can overtake.
procedure deal(kind : kind_t; s : number_t; fate : fate_t; resent : boolean);
begin
    if kind = DATA & (!tx_valid | (distance(s, tx_n) >= 1 & distance(s, tx_n) < HALF)) then
        tx_valid := true;
        tx_n := s;
    end;
    if fate != LOST_COPY then
        take_header(next_lane, kind, s, fate, resent);
    end;
    next_lane := (next_lane + 1) % LANES;
end;

-- Every number in the state is kept relative to the host's newest one, so
-- that states differing only by an offset are stored once. Each new number
-- therefore moves every number and entry down by one.
procedure renumber();
var saved : state_t;
    flag  : boolean;
begin
    newest := wrap(newest - 1);
    h_reference := wrap(h_reference - 1);
    if h_valid then
        h := wrap(h - 1);
        scan := wrap(scan - 1);
    end;
    if base_valid then
        base := wrap(base - 1);
    end;
    if tx_valid then
        tx_n := wrap(tx_n - 1);
    end;
    if resend_count > 0 then
        resend_first := wrap(resend_first - 1);
    end;
    for i : 0..LIST_DEPTH-1 do
        if i < list_count then
            list[i].first := wrap(list[i].first - 1);
        end;
    end;
    for l : lane_t do
        if lanes[l].busy & lanes[l].kind != IDLE_NONE then
            lanes[l].seq := wrap(lanes[l].seq - 1);
        end;
    end;

    saved := board[0];
    for e : entry_t do
        if e < ENTRIES-1 then
            board[e] := board[e + 1];
        end;
    end;
    board[ENTRIES-1] := saved;
    flag := owed[0];
    for e : entry_t do
        if e < ENTRIES-1 then
            owed[e] := owed[e + 1];
        end;
    end;
    owed[ENTRIES-1] := flag;
    flag := delivered[0];
    for e : entry_t do
        if e < ENTRIES-1 then
            delivered[e] := delivered[e + 1];
        end;
    end;
    delivered[ENTRIES-1] := flag;
    flag := asked[0];
    for e : entry_t do
        if e < ENTRIES-1 then
            asked[e] := asked[e + 1];
        end;
    end;
    asked[ENTRIES-1] := flag;
end;

ruleset fate : fate_t do
    rule "send new segment"
        !scan_can_step()
        & !lanes[next_lane].busy
        & distance(wrap(newest + 1), h_reference) <= LEAD
    ==>
    var s : number_t;
    begin
        s := wrap(newest + 1);
        newest := s;
        if held < HOST_KEEP then
            held := held + 1;
        end;
        deal(DATA, s, fate, false);
        renumber();
    end;
endruleset;

-- The host resends a request's numbers in order, skipping any it no longer
-- holds.
ruleset fate : fate_t do
    rule "resend requested segment"
        !scan_can_step()
        & !lanes[next_lane].busy
        & resend_count > 0
    ==>
    begin
        if distance(newest, resend_first) < held then
            deal(DATA, resend_first, fate, true);
        end;
        resend_count := resend_count - 1;
        if resend_count = 0 then
            undefine resend_first;
        else
            resend_first := wrap(resend_first + 1);
        end;
    end;
endruleset;

ruleset fate : fate_t do
    rule "send idle"
        !scan_can_step()
        & !lanes[next_lane].busy
        & (fate = TRUE_NUMBER | fate = LOST_COPY)
    ==>
    begin
        if tx_valid then
            deal(IDLE_NUMBER, tx_n, fate, false);
        else
            deal(IDLE_NONE, 0, fate, false);
        end;
    end;
endruleset;

rule "host takes request"
    !scan_can_step()
    & list_count > 0
    & resend_count = 0
==>
var x : number_t;
begin
    for k : 0..ENTRIES-1 do
        if k < list[0].count then
            x := wrap(list[0].first + k);
            if distance(newest, x) < held then
                if resend_count = 0 then
                    resend_first := x;
                end;
                resend_count := resend_count + 1;
            end;
        end;
    end;
    for i : 0..LIST_DEPTH-1 do
        if i < LIST_DEPTH-1 then
            list[i] := list[i + 1];
        end;
    end;
    undefine list[LIST_DEPTH-1];
    list_count := list_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Receiver verdict and abort
-- ----------------------------------------------------------------------------

ruleset l : lane_t; c : verdict_t do
    rule "verdict"
        !scan_can_step()
        & lanes[l].busy
        & (!lanes[l].garbled | c = BAD_UNTRUSTED)
        & (lanes[l].kind = DATA | c = GOOD)
    ==>
    var s : number_t;
        e : entry_t;
    begin
        if lanes[l].kind != IDLE_NONE then
            s := lanes[l].seq;
        end;

        if lanes[l].kind = IDLE_NUMBER then
            if !h_valid then
                set_first(s);
            elsif beyond(s) then
                advance(s, true);
            end;

        elsif lanes[l].kind = DATA & lanes[l].flag = AHEAD_SUPPRESSED then
            if c = GOOD & h_valid then
                if beyond(s) then
                    advance(s, true);
                end;
            end;

        elsif lanes[l].kind = DATA & lanes[l].flag = FORWARDED then
            e := entry(s);
            assert board[e] = INFLIGHT "verdict of a forwarded copy finds its entry not INFLIGHT";

            if !h_valid then
                if c = GOOD then
                    set_first(s);
                    receive(s);
                elsif c = BAD_TRUSTED then
                    lose(l);
                else
                    release(l);
                end;

            elsif !in_window(s) then
                release(l);
                if c = GOOD & beyond(s) then
                    advance(s, false);
                    receive(s);
                end;

            elsif c = GOOD then
                if beyond(s) then
                    advance(s, false);
                end;
                receive(s);

            elsif c = BAD_TRUSTED then
                lose(l);

            else
                release(l);
            end;
        end;

        finish_lane(l);
    end;
endruleset;

ruleset l : lane_t do
    rule "egress abort"
        !scan_can_step()
        & lanes[l].busy
        & lanes[l].kind = DATA
        & lanes[l].flag = FORWARDED
    ==>
    var s : number_t;
    begin
        s := lanes[l].seq;
        if h_valid & !in_window(s) then
            release(l);
        else
            assert board[entry(s)] = INFLIGHT "abort finds its entry not INFLIGHT";
            lose(l);
        end;
        lanes[l].flag := NONE;
        undefine lanes[l].earlier;
    end;
endruleset;

-- ----------------------------------------------------------------------------
-- Re-request scan
-- ----------------------------------------------------------------------------

-- The scan runs before any message is taken, because in the design it moves
-- one entry per cycle while segments arrive every 60 cycles per lane.
rule "re-request scan"
    scan_can_step()
==>
begin
    if board[entry(scan)] = LOST then
        push_request(scan, 1);
    end;
    scan := wrap(scan + 1);
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "receiver reset"
    !scan_can_step()
==>
begin
    for e : entry_t do
        board[e] := EMPTY;
        owed[e] := false;
    end;
    h_valid := false;
    undefine h;
    undefine scan;
    list_count := 0;
    undefine list;
    for l : lane_t do
        finish_lane(l);
    end;
    next_lane := 0;

    -- a reset forgets every RECEIVED entry, so deliveries are counted afresh
    for e : entry_t do
        delivered[e] := false;
        asked[e] := false;
    end;
    base_valid := false;
    undefine base;
end;

-- The far end closes its copies in progress when its lanes lose lock, so the
-- reset is taken only between copies.
rule "sender reset"
    !scan_can_step()
    & forall l : lane_t do !lanes[l].busy end
==>
begin
    tx_valid := false;
    undefine tx_n;
    next_lane := 0;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
    for e : entry_t do
        board[e] := EMPTY;
        owed[e] := false;
    end;
    h_valid := false;
    undefine h;
    undefine scan;
    list_count := 0;
    undefine list;
    for l : lane_t do
        finish_lane(l);
    end;
    next_lane := 0;
    tx_valid := false;
    undefine tx_n;
    newest := 0;
    held := 0;
    h_reference := 0;
    resend_count := 0;
    undefine resend_first;
    for e : entry_t do
        delivered[e] := false;
        asked[e] := false;
    end;
    base_valid := false;
    undefine base;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "host stays inside half the number space"
    distance(newest, h_reference) < HALF;

