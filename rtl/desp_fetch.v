// Bank read client and prefetch queue, used by the despreader and the
// re-estimation. Requests run ahead of the core while the queue has room for
// every word in flight, and read data is taken in the one cycle it is valid,
// stalled or not. With BYPASS an empty queue hands the arriving word straight
// to the core, and DEPTH entries then give DEPTH words in four cycles, so four
// keep up with one word a cycle. With DEPTH 0 there is no queue, for a core
// that takes every word as it arrives.
// Returning words are matched to their grants, so the words of an aborted
// burst are dropped however late their requests were granted.

module desp_fetch #(
    parameter DEPTH = 8,
    parameter BYPASS = 0,
    parameter WORDS = 642
) (
    input              clk,
    input              rst,
    input              scan_en,
    input              start,
    input              abort,
    input       [10:0] first_position,
    output             bank_req,
    output      [10:0] bank_addr,
    input              bank_stall,
    input      [127:0] bank_rdata,
    input              bank_rvalid,
    input              pop,
    output     [127:0] head,
    output             head_valid
);

    reg        active;
    reg        more;
    wire       room;
    reg  [9:0] requested;
    reg [10:0] fetch_position;
    reg        request_held;
    reg        held_current;
    reg [10:0] address_held;
    reg  [1:0] returning;

    // next request, presented a cycle ahead
    wire present_new = active && more && room;

    // a denied request is presented again unchanged
    assign bank_req = bank_stall ? request_held : present_new;
    assign bank_addr = bank_stall ? address_held : fetch_position;

    wire new_request = !bank_stall && present_new;

    // A request of this burst granted in the last cycle returns two cycles on.
    wire granted = !bank_stall && request_held && held_current;
    wire arrive = bank_rvalid && returning[1];

    // request side
    // A request that is denied goes on being presented after an abort or a
    // restart, as the arbiter expects, but it no longer counts as current.
    always @(posedge clk)
        if (rst) begin
            active <= 1'b0;
            more <= 1'b0;
            requested <= 10'd0;
            fetch_position <= 11'd0;
            request_held <= 1'b0;
            held_current <= 1'b0;
            address_held <= 11'd0;
            returning <= 2'd0;
        end else begin
            if (abort) begin
                active <= 1'b0;
            end else if (start) begin
                active <= 1'b1;
                more <= 1'b1;
                requested <= 10'd0;
                fetch_position <= first_position;
            end else if (new_request) begin
                more <= requested != WORDS - 1;
                requested <= requested + 10'd1;
                fetch_position <= fetch_position + 11'd1;
            end
            if (!bank_stall) begin
                request_held <= present_new;
                address_held <= fetch_position;
            end
            if (abort || start)
                held_current <= 1'b0;
            else if (!bank_stall)
                held_current <= present_new;
            if (abort || start)
                returning <= 2'd0;
            else
                returning <= {returning[0], granted};
        end

    generate
        if (DEPTH == 0) begin : direct
            // The core takes each word from the arbiter's read register in
            // the cycle it arrives, so nothing is held here and requests need
            // no credit. The valid flag is our own returning bit rather than
            // the arbiter's, which keeps the core's clock enable off the long
            // wire from the banks. Every grant returns on time (see
            // returns_in_order below).
            assign room = 1'b1;
            assign head = bank_rdata;
            assign head_valid = returning[1];

            taken_on_arrival: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                arrive |-> pop);
            no_early_pop: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                pop |-> arrive);
        end else begin : queued
            reg  [3:0] reserved;
            reg        room_left;
            reg  [3:0] count;

            // queue pointers, wide enough for DEPTH entries, at most 8
            localparam POINTER_BITS = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
            localparam ENTRIES = 1 << POINTER_BITS;
            localparam LAST = DEPTH - 1;
            localparam [POINTER_BITS-1:0] LAST_ENTRY = LAST[POINTER_BITS-1:0];

            reg [POINTER_BITS-1:0] write_pointer;
            reg [POINTER_BITS-1:0] read_pointer;

            wire empty = count == 4'd0;
            wire pass = BYPASS && empty;
            wire push = arrive && !(pop && pass);

            assign room = room_left;
            assign head_valid = !empty || pass && arrive;

            wire [POINTER_BITS-1:0] write_next = (write_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            wire [POINTER_BITS-1:0] read_next = (read_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            wire [3:0] reserved_next = reserved + {3'd0, new_request} - {3'd0, pop};

            // occupancy: reserved counts queued words and words in flight
            always @(posedge clk)
                if (rst || start) begin
                    reserved <= 4'd0;
                    room_left <= 1'b1;
                    count <= 4'd0;
                    write_pointer <= {POINTER_BITS{1'b0}};
                    read_pointer <= {POINTER_BITS{1'b0}};
                end else begin
                    reserved <= reserved_next;
                    room_left <= reserved_next != DEPTH;
                    count <= count + {3'd0, push} - {3'd0, pop && !empty};
                    if (push)
                        write_pointer <= write_next;
                    if (pop && !empty)
                        read_pointer <= read_next;
                end

            // queue entries, one for every pointer value
            wire [128*ENTRIES-1:0] entries;

            genvar index;
            for (index = 0; index < DEPTH; index = index + 1) begin : queue
                wire        entry_clock;
                reg [127:0] word;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(push && write_pointer == index || rst),
                    .test_enable(scan_en),
                    .gated_clk(entry_clock)
                );

                always @(posedge entry_clock)
                    word <= bank_rdata;

                assign entries[index * 128 +: 128] = word;
            end
            for (index = DEPTH; index < ENTRIES; index = index + 1) begin : padding
                assign entries[index * 128 +: 128] = 128'd0;
            end

            assign head = pass ? bank_rdata : entries[read_pointer * 128 +: 128];

            no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                push |-> count != DEPTH || pop);
            no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                pop |-> head_valid);
        end
    endgenerate

    returns_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        returning[1] |-> bank_rvalid);

endmodule
