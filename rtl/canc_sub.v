// The subtraction reads, subtracts and writes back eight samples a step. Each
// step presents the read of word s and the write of word s - DISTANCE as one
// request, and one stall freezes both, which keeps the distance fixed. Read
// data returns three cycles after its grant, stalled or not, and waits in a
// two-word queue for the step that subtracts it, three steps after its read.

module canc_sub (
    input              clk,
    input              rst,
    input              scan_en,
    input              start,
    input              abort,
    input       [13:0] lag,
    input       [14:0] tau_segments,
    input       [10:0] win_base,
    input       [79:0] gains,
    output       [9:0] code_group,
    input        [3:0] code_chips,
    input       [31:0] bits_current,
    input       [31:0] bits_next,
    input        [3:0] bits_index,
    input        [7:0] bits_covered,
    output             bits_advance,
    output             sub_rd_req,
    output      [10:0] sub_rd_addr,
    output             sub_wr_req,
    output      [10:0] sub_wr_addr,
    output     [127:0] sub_wr_data,
    input              sub_stall,
    input      [127:0] sub_rdata,
    input              sub_rvalid,
    output reg         active,
    output reg         done
);

    // Word s is read in step s, subtracted in step s + 3 and written in step
    // s + 4, which fixes the distance. It must not be a multiple of eight,
    // or the read and the write would need the same bank.
    localparam DISTANCE = 4;

    // burst
    reg        reading;
    reg  [9:0] total;
    reg  [9:0] request_count;
    reg [10:0] read_position;
    reg [10:0] write_position;
    reg  [7:0] lane_borrow;
    reg        second_borrow;
    reg [55:0] lane_quarters;
    reg [14:0] tau_held;

    // samples L - 2 to L + 5119, from word (L - 2) / 8
    wire [13:0] first_sample = lag - 14'd2;
    wire [10:0] first_position = win_base + first_sample[13:3];

    // lane i lies at L + 8s + i - (first_sample mod 8) - 2
    wire [3:0] lane_offset = {1'b0, first_sample[2:0]} + 4'd2;
    wire [7:0] borrow_mask;
    wire [55:0] quarters;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : offsets
            wire signed [6:0] relative = lane - {3'd0, lane_offset};

            assign borrow_mask[lane] = lane < lane_offset;
            assign quarters[7 * lane +: 7] = relative * 7'sd4 + 7'sd4;
        end
    endgenerate

    // pipeline state
    wire        missing;
    reg   [2:0] read_history;
    reg         result_valid;
    reg [127:0] result;

    wire go = active && !missing;
    wire advance = go && !sub_stall;
    wire consume = advance && read_history[2];

    // presented request, repeated unchanged after a denial
    reg         read_held;
    reg  [10:0] read_address_held;
    reg         write_held;
    reg  [10:0] write_address_held;
    reg [127:0] write_data_held;

    assign sub_rd_req = sub_stall ? read_held : go && reading;
    assign sub_rd_addr = sub_stall ? read_address_held : read_position;
    assign sub_wr_req = sub_stall ? write_held : go && result_valid;
    assign sub_wr_addr = sub_stall ? write_address_held : write_position;
    assign sub_wr_data = sub_stall ? write_data_held : result;

    // done once the last write has been granted
    wire finished = active && !sub_stall && !reading && read_history == 3'd0 && !result_valid;

    always @(posedge clk)
        if (rst) begin
            active <= 1'b0;
            done <= 1'b0;
            reading <= 1'b0;
            total <= 10'd0;
            request_count <= 10'd0;
            read_position <= 11'd0;
            write_position <= 11'd0;
            read_history <= 3'd0;
            result_valid <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            done <= 1'b0;
            reading <= 1'b1;
            total <= (lag[2:0] == 3'd1) ? 10'd642 : 10'd641;
            request_count <= 10'd0;
            read_position <= first_position;
            write_position <= first_position;
            read_history <= 3'd0;
            result_valid <= 1'b0;
        end else begin
            done <= finished;
            if (finished)
                active <= 1'b0;
            if (abort || advance && request_count == total - 10'd1)
                reading <= 1'b0;
            if (advance) begin
                request_count <= request_count + {9'd0, reading};
                if (reading)
                    read_position <= read_position + 11'd1;
                if (result_valid)
                    write_position <= write_position + 11'd1;
                read_history <= {read_history[1:0], reading};
                result_valid <= read_history[2];
            end
        end

    // A request stays as presented while it is denied, whatever else the
    // burst does in the meantime.
    always @(posedge clk)
        if (rst) begin
            read_held <= 1'b0;
            write_held <= 1'b0;
        end else if (!sub_stall) begin
            read_held <= go && reading;
            write_held <= go && result_valid;
        end

    wire burst_clock;

    clock_gate u_burst_gate (
        .clk(clk),
        .enable(start || rst),
        .test_enable(scan_en),
        .gated_clk(burst_clock)
    );

    always @(posedge burst_clock) begin
        lane_borrow <= borrow_mask;
        second_borrow <= lane_offset == 4'd9;
        lane_quarters <= quarters;
        tau_held <= tau_segments;
    end

    // Held request. The result stage moves on in the cycle that presents a
    // write, before its stall is known, and the arbiter's write register
    // takes the writer's data when the writer wins, so the data of a denied
    // write must be kept here. Only an active burst presents requests, so
    // the register is clocked only then.
    wire held_clock;

    clock_gate u_held_gate (
        .clk(clk),
        .enable(active && !sub_stall || rst),
        .test_enable(scan_en),
        .gated_clk(held_clock)
    );

    always @(posedge held_clock) begin
        read_address_held <= read_position;
        write_address_held <= write_position;
        write_data_held <= result;
    end

    // Read data queue, bypassed when empty. Two words are enough while only
    // the arbiter holds a step, because a denied step leaves at most two
    // granted reads behind it. A pause for missing decisions would land a
    // third, but the decisions are fetched some 64 words ahead, so none comes
    // while reads are in flight (decisions_ahead below).
    reg   [1:0] count;
    reg         write_pointer;
    reg         read_pointer;
    wire        empty = count == 2'd0;
    wire        push = sub_rvalid && !(consume && empty);
    wire        pop = consume && !empty;
    wire [255:0] entries;

    always @(posedge clk)
        if (rst || start) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
            if (push)
                write_pointer <= !write_pointer;
            if (pop)
                read_pointer <= !read_pointer;
        end

    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : queue
            wire        entry_clock;
            reg [127:0] word;

            clock_gate u_gate (
                .clk(clk),
                .enable(push && write_pointer == index || rst),
                .test_enable(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock)
                word <= sub_rdata;

            assign entries[128 * index +: 128] = word;
        end
    endgenerate

    wire [127:0] fetched = empty ? sub_rdata : entries[128 * read_pointer +: 128];

    // replica
    wire [59:0] values;
    wire  [7:0] lane_chip;
    wire [15:0] lane_select;
    wire  [7:0] lane_in_burst;

    // The replica and the result stage share one clock. The result takes a
    // stray word at a start, which no write uses.
    wire stage_clock;

    clock_gate u_stage_gate (
        .clk(clk),
        .enable(advance || start || rst),
        .test_enable(scan_en),
        .gated_clk(stage_clock)
    );

    canc_replica u_replica (
        .clk(clk),
        .stage_clock(stage_clock),
        .rst(rst),
        .start(start),
        .advance(advance),
        .lane_borrow(lane_borrow),
        .second_borrow(second_borrow),
        .lane_quarters(lane_quarters),
        .tau_segments(tau_held),
        .gains(gains),
        .code_group(code_group),
        .code_chips(code_chips),
        .bits_current(bits_current),
        .bits_next(bits_next),
        .bits_index(bits_index),
        .bits_covered(bits_covered),
        .bits_advance(bits_advance),
        .bits_missing(missing),
        .values(values),
        .lane_chip(lane_chip),
        .lane_select(lane_select),
        .lane_in_burst(lane_in_burst)
    );

    // subtraction with 8-bit saturation
    wire [127:0] subtracted;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : subtract
            wire [1:0] select = lane_select[2 * lane +: 2];
            wire [19:0] value = select[1] ? values[59:40] : select[0] ? values[39:20] : values[19:0];

            canc_saturate u_i (
                .sample(fetched[16 * lane +: 8]),
                .value(value[9:0]),
                .negate(lane_chip[lane]),
                .in_burst(lane_in_burst[lane]),
                .result(subtracted[16 * lane +: 8])
            );

            canc_saturate u_q (
                .sample(fetched[16 * lane + 8 +: 8]),
                .value(value[19:10]),
                .negate(lane_chip[lane]),
                .in_burst(lane_in_burst[lane]),
                .result(subtracted[16 * lane + 8 +: 8])
            );
        end
    endgenerate

    // result stage
    always @(posedge stage_clock)
        result <= subtracted;

    // the read and write streams keep their distance
    wire [10:0] stream_gap = sub_rd_addr - sub_wr_addr;

    read_write_distance: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        sub_rd_req && sub_wr_req |-> stream_gap == DISTANCE);
    data_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        consume |-> !empty || sub_rvalid);
    queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        push |-> count != 2'd2 || pop);
    decisions_ahead: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        active && missing |-> read_history == 3'd0);

endmodule
