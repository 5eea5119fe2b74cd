// ============================================================================
// spf_cases_pkg.sv   Directed slot-protocol cases and register offsets
// ============================================================================

`timescale 1ns/1ps

package spf_cases_pkg;

    // ========================================================================
    // Offsets that the register map does not list
    // ========================================================================

    localparam logic [11:0] unlisted_offsets [6] = '{
        12'h020, 12'h03C, 12'h06C, 12'h070, 12'h800, 12'hFFC
    };

    // ========================================================================
    // Slot-protocol cases
    // ========================================================================

    // Each case runs at its own base LBA, aligned to a stripe row, with
    // read-ahead on, a window of 8 and a stride-1 stream trained on sectors
    // 0 to 2, so that sectors 3 to 10 are inserted. Offsets below are from
    // that base. Expectations: 0 any, 1 hd_, 2 mf_, 3 hd_ or one-sector run.

    typedef enum int {
        STEP_HOLD,          // hold fills of offsets [lba, lba + count)
        STEP_TRAIN,         // stream reads of offsets 0, 1, 2
        STEP_REQUESTED,     // wait for the read-ahead request of offset lba
        STEP_READ,          // READ of count + 1 sectors, expectation in value
        STEP_INVALIDATE,    // INVALIDATE of count + 1 sectors
        STEP_FILL,          // release offset lba: 0 normal, 1 error at beat count
        STEP_WAIT,          // wait value cycles
        STEP_DRAIN,         // wait for every command and fill
        STEP_END
    } step_kind_t;

    typedef struct {
        step_kind_t kind;
        int         lba;
        int         count;
        int         value;
    } step_t;

    localparam int    PROTOCOL_STEPS = 41;

    const step_t protocol_cases [PROTOCOL_STEPS] = '{
        // read parked on a pending slot, then the slot is invalidated
        '{STEP_HOLD, 3, 8, 0},
        '{STEP_TRAIN, 0, 0, 0},
        '{STEP_REQUESTED, 3, 0, 0},
        '{STEP_READ, 3, 0, 1},
        '{STEP_INVALIDATE, 3, 0, 0},
        '{STEP_WAIT, 0, 0, 20},
        '{STEP_FILL, 3, 0, 0},
        '{STEP_DRAIN, 0, 0, 0},
        '{STEP_END, 0, 0, 0},

        // pending slot invalidated first: the read misses, the late fill is not returned
        '{STEP_HOLD, 3, 8, 0},
        '{STEP_TRAIN, 0, 0, 0},
        '{STEP_REQUESTED, 4, 0, 0},
        '{STEP_INVALIDATE, 4, 0, 0},
        '{STEP_READ, 4, 0, 2},
        '{STEP_WAIT, 0, 0, 20},
        '{STEP_FILL, 4, 0, 0},
        '{STEP_WAIT, 0, 0, 80},
        '{STEP_READ, 4, 0, 2},
        '{STEP_DRAIN, 0, 0, 0},
        '{STEP_END, 0, 0, 0},

        // two reads parked on one slot whose fill fails
        '{STEP_HOLD, 3, 8, 0},
        '{STEP_TRAIN, 0, 0, 0},
        '{STEP_REQUESTED, 5, 0, 0},
        '{STEP_READ, 5, 0, 3},
        '{STEP_READ, 5, 0, 3},
        '{STEP_WAIT, 0, 0, 20},
        '{STEP_FILL, 5, 12, 1},
        '{STEP_DRAIN, 0, 0, 0},
        '{STEP_READ, 5, 0, 0},
        '{STEP_DRAIN, 0, 0, 0},
        '{STEP_END, 0, 0, 0},

        // read spanning valid, pending and unrequested sectors of one stripe unit
        '{STEP_HOLD, 6, 2, 0},
        '{STEP_TRAIN, 0, 0, 0},
        '{STEP_REQUESTED, 7, 0, 0},
        '{STEP_WAIT, 0, 0, 120},
        '{STEP_READ, 1, 12, 0},
        '{STEP_WAIT, 0, 0, 30},
        '{STEP_FILL, 6, 0, 0},
        '{STEP_FILL, 7, 0, 0},
        '{STEP_DRAIN, 0, 0, 0},
        '{STEP_END, 0, 0, 0}
    };

endpackage
