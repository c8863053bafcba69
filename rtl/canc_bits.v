// Re-encoded bits of one burst, two queue words at a time, fetched ahead

module canc_bits (
    input             clk,
    input             rst,
    input             scan_en,
    input             start,
    input             stop,
    input       [2:0] slot,
    input             advance,
    output reg [31:0] current_word,
    output reg [31:0] next_word,
    output reg        current_valid,
    output reg        next_valid,
    output reg  [3:0] current_index,
    output reg  [7:0] covered,
    output            q_rd_req,
    output      [7:0] q_rd_addr,
    input             q_rd_gnt,
    input      [31:0] q_rdata
);

    reg       active;
    reg [2:0] slot_held;
    reg       pending;
    reg [3:0] pending_index;

    // one read at a time, the current word first
    wire [3:0] following = current_index + 4'd1;
    wire       want_current = !current_valid && !current_index[3];
    wire       want_next = !next_valid && !following[3];
    wire [3:0] target = want_current ? current_index : following;

    assign q_rd_req = active && !pending && (want_current || want_next);
    assign q_rd_addr = {slot_held, 2'b00, target[2:0]};

    // the word that returns is placed by its index after any advance
    wire [3:0] index_after = advance ? following : current_index;
    wire       fill_current = pending && pending_index == index_after;
    wire       fill_next = pending && pending_index == index_after + 4'd1;

    // Last symbol whose decisions are held, a cycle late. It only grows
    // within a burst, so a late figure is never too high.
    always @(posedge clk)
        if (rst || start)
            covered <= 8'd31;
        else
            covered <= 8'd31 + {current_index + {3'd0, current_valid} + {3'd0, next_valid}, 4'd0};

    always @(posedge clk)
        if (rst) begin
            active <= 1'b0;
            slot_held <= 3'd0;
            pending <= 1'b0;
            pending_index <= 4'd0;
            current_valid <= 1'b0;
            next_valid <= 1'b0;
            current_index <= 4'd0;
        end else if (start) begin
            active <= 1'b1;
            slot_held <= slot;
            pending <= 1'b0;
            current_valid <= 1'b0;
            next_valid <= 1'b0;
            current_index <= 4'd0;
        end else begin
            if (stop)
                active <= 1'b0;
            pending <= q_rd_req && q_rd_gnt;
            if (q_rd_req && q_rd_gnt)
                pending_index <= target;
            if (advance)
                current_index <= following;
            current_valid <= fill_current || (advance ? next_valid : current_valid);
            next_valid <= fill_next || (!advance && next_valid);
        end

    // word registers
    wire current_clock;
    wire next_clock;

    clock_gate u_current_gate (
        .clk(clk),
        .enable(advance || fill_current || rst),
        .test_enable(scan_en),
        .gated_clk(current_clock)
    );

    clock_gate u_next_gate (
        .clk(clk),
        .enable(fill_next || rst),
        .test_enable(scan_en),
        .gated_clk(next_clock)
    );

    always @(posedge current_clock)
        current_word <= fill_current ? q_rdata : next_word;

    always @(posedge next_clock)
        next_word <= q_rdata;

    // The queue RAM's clock is gated, so its output holds between reads. A
    // word is taken only in the cycle after its read.
    a_fill_after_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        fill_current || fill_next |-> $past(q_rd_req && q_rd_gnt));

endmodule
