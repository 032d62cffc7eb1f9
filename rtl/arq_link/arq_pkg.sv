// ============================================================================
// arq_pkg.sv
// Scoreboard states and operation codes
// ============================================================================

package arq_pkg;

    typedef enum logic [1:0] {
        ENTRY_EMPTY    = 2'b00,
        ENTRY_INFLIGHT = 2'b01,
        ENTRY_LOST     = 2'b10,
        ENTRY_RECEIVED = 2'b11
    } entry_t;

    // A damaged verdict belongs to a copy dropped before its header was
    // decided, so a forwarded copy takes it as an abort.
    typedef enum logic [2:0] {
        EVENT_HEADER        = 3'd0,
        EVENT_IDLE          = 3'd1,
        EVENT_GOOD          = 3'd2,
        EVENT_BAD_TRUSTED   = 3'd3,
        EVENT_BAD_UNTRUSTED = 3'd4,
        EVENT_ABORT         = 3'd5
    } event_t;

    typedef enum logic [1:0] {
        CAUSE_BAD_CRC = 2'd0,
        CAUSE_GAP     = 2'd1,
        CAUSE_RESCAN  = 2'd2,
        CAUSE_ABORT   = 2'd3
    } cause_t;

endpackage
