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

    typedef enum logic [2:0] {
        OPERATION_GOOD          = 3'd0,
        OPERATION_BAD_TRUSTED   = 3'd1,
        OPERATION_BAD_UNTRUSTED = 3'd2,
        OPERATION_ADVANCE       = 3'd3,
        OPERATION_ABORT         = 3'd4
    } operation_t;

    typedef enum logic [1:0] {
        CAUSE_BAD_CRC = 2'd0,
        CAUSE_GAP     = 2'd1,
        CAUSE_RESCAN  = 2'd2,
        CAUSE_ABORT   = 2'd3
    } cause_t;

endpackage
