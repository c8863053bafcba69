// Huesca-SICD burst demodulator with interference cancellation, top level.
// The reset pin is synchronized here and staged so that the ports close one
// cycle before the logic enters reset and open one cycle after it leaves.

module sicd #(
    parameter ENGINES = 32
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] smp_tdata,
    input  wire        smp_tuser,
    input  wire        smp_tlast,
    input  wire        smp_tvalid,
    output wire        smp_tready,

    output wire [63:0] soft_tdata,
    output wire [2:0]  soft_tuser,
    output wire        soft_tlast,
    output wire        soft_tvalid,
    input  wire        soft_tready,

    input  wire [31:0] renc_tdata,
    input  wire        renc_tlast,
    input  wire        renc_tvalid,
    output wire        renc_tready,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // reset
  // The ports follow the synchronized pin at once when it falls, and the
  // logic one cycle later. On release the logic goes first, and the ports
  // need the pin high for three cycles, so a short pulse still gives the
  // logic a reset inside closed ports.
  wire rst_n_sync;
  reg  rst_n_delay1;
  reg  rst_n_delay2;

  sync_2ff u_reset_sync (
      .clk(clk),
      .d  (rst_n),
      .q  (rst_n_sync)
  );

  always @(posedge clk) begin
    rst_n_delay1 <= rst_n_sync;
    rst_n_delay2 <= rst_n_delay1;
  end

  wire port_open = rst_n_sync & rst_n_delay1 & rst_n_delay2;

  // One reset flop for each region of the floorplan keeps the fanout local.
  reg rst_front;
  reg rst_bank;
  reg rst_search;
  reg rst_desp;
  reg rst_canc;
  reg rst_ctrl;

  always @(posedge clk) begin
    rst_front <= ~rst_n_delay1;
    rst_bank <= ~rst_n_delay1;
    rst_search <= ~rst_n_delay1;
    rst_desp <= ~rst_n_delay1;
    rst_canc <= ~rst_n_delay1;
    rst_ctrl <= ~rst_n_delay1;
  end

  // configuration
  wire [511:0] cfg_pre_code;
  wire [15:0]  cfg_data_code;
  wire [19:0]  cfg_threshold;
  wire [3:0]   cfg_kp;
  wire [3:0]   cfg_kf;
  wire [3:0]   cfg_kt;
  wire [7:0]   cfg_soft_scale;
  wire [3:0]   cfg_iter_limit;
  wire [19:0]  cfg_timeout;

  // stream receiver
  wire         wr_req;
  wire [10:0]  wr_addr;
  wire [127:0] wr_data;
  wire         cfg_valid;
  wire         cfg_last;
  wire [63:0]  cfg_data;
  wire         win_ready;
  wire [10:0]  ready_base;
  wire [15:0]  ready_number;
  wire         status_taken;
  wire [7:0]   cfg_error_count;

  smp_rx u_rx (
      .clk         (clk),
      .rst         (rst_front),
      .scan_en     (scan_en),
      .port_open   (port_open),
      .smp_tdata   (smp_tdata),
      .smp_tuser   (smp_tuser),
      .smp_tlast   (smp_tlast),
      .smp_tvalid  (smp_tvalid),
      .smp_tready  (smp_tready),
      .wr_req      (wr_req),
      .wr_addr     (wr_addr),
      .wr_data     (wr_data),
      .cfg_valid   (cfg_valid),
      .cfg_last    (cfg_last),
      .cfg_data    (cfg_data),
      .win_ready   (win_ready),
      .ready_base  (ready_base),
      .ready_number(ready_number)
  );

  cfg_regs u_cfg (
      .clk           (clk),
      .rst           (rst_front),
      .scan_en       (scan_en),
      .beat_valid    (cfg_valid),
      .beat_last     (cfg_last),
      .beat_data     (cfg_data),
      .win_ready     (win_ready),
      .error_clear   (status_taken),
      .error_count   (cfg_error_count),
      .cfg_pre_code  (cfg_pre_code),
      .cfg_data_code (cfg_data_code),
      .cfg_threshold (cfg_threshold),
      .cfg_kp        (cfg_kp),
      .cfg_kf        (cfg_kf),
      .cfg_kt        (cfg_kt),
      .cfg_soft_scale(cfg_soft_scale),
      .cfg_iter_limit(cfg_iter_limit),
      .cfg_timeout   (cfg_timeout)
  );

  // bank clients
  wire         corr_req;
  wire [10:0]  corr_addr;
  wire         corr_stall;
  wire [127:0] corr_rdata;
  wire         corr_rvalid;
  wire         desp_req;
  wire [10:0]  desp_addr;
  wire         desp_stall;
  wire [127:0] desp_rdata;
  wire         desp_rvalid;
  wire         reest_req;
  wire [10:0]  reest_addr;
  wire         reest_stall;
  wire [127:0] reest_rdata;
  wire         reest_rvalid;
  wire         sub_rd_req;
  wire [10:0]  sub_rd_addr;
  wire         sub_wr_req;
  wire [10:0]  sub_wr_addr;
  wire [127:0] sub_wr_data;
  wire         sub_stall;
  wire [127:0] sub_rdata;
  wire         sub_rvalid;

  // banks
  wire [7:0]    bank_ce;
  wire [7:0]    bank_we;
  wire [63:0]   bank_addr;
  wire [1023:0] bank_wdata;
  wire [1023:0] bank_rdata;

  bank_arb u_arb (
      .clk         (clk),
      .rst         (rst_bank),
      .scan_en     (scan_en),
      .wr_req      (wr_req),
      .wr_addr     (wr_addr),
      .wr_data     (wr_data),
      .corr_req    (corr_req),
      .corr_addr   (corr_addr),
      .corr_stall  (corr_stall),
      .corr_rdata  (corr_rdata),
      .corr_rvalid (corr_rvalid),
      .desp_req    (desp_req),
      .desp_addr   (desp_addr),
      .desp_stall  (desp_stall),
      .desp_rdata  (desp_rdata),
      .desp_rvalid (desp_rvalid),
      .reest_req   (reest_req),
      .reest_addr  (reest_addr),
      .reest_stall (reest_stall),
      .reest_rdata (reest_rdata),
      .reest_rvalid(reest_rvalid),
      .sub_rd_req  (sub_rd_req),
      .sub_rd_addr (sub_rd_addr),
      .sub_wr_req  (sub_wr_req),
      .sub_wr_addr (sub_wr_addr),
      .sub_wr_data (sub_wr_data),
      .sub_stall   (sub_stall),
      .sub_rdata   (sub_rdata),
      .sub_rvalid  (sub_rvalid),
      .bank_ce     (bank_ce),
      .bank_we     (bank_we),
      .bank_addr   (bank_addr),
      .bank_wdata  (bank_wdata),
      .bank_rdata  (bank_rdata)
  );

  win_bank u_bank0 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce   (bank_ce[0]),
      .we   (bank_we[0]),
      .addr (bank_addr[7:0]),
      .wdata(bank_wdata[127:0]),
      .rdata(bank_rdata[127:0])
  );

  win_bank u_bank1 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce   (bank_ce[1]),
      .we   (bank_we[1]),
      .addr (bank_addr[15:8]),
      .wdata(bank_wdata[255:128]),
      .rdata(bank_rdata[255:128])
  );

  win_bank u_bank2 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce   (bank_ce[2]),
      .we   (bank_we[2]),
      .addr (bank_addr[23:16]),
      .wdata(bank_wdata[383:256]),
      .rdata(bank_rdata[383:256])
  );

  win_bank u_bank3 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce   (bank_ce[3]),
      .we   (bank_we[3]),
      .addr (bank_addr[31:24]),
      .wdata(bank_wdata[511:384]),
      .rdata(bank_rdata[511:384])
  );

  win_bank u_bank4 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce   (bank_ce[4]),
      .we   (bank_we[4]),
      .addr (bank_addr[39:32]),
      .wdata(bank_wdata[639:512]),
      .rdata(bank_rdata[639:512])
  );

  win_bank u_bank5 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce   (bank_ce[5]),
      .we   (bank_we[5]),
      .addr (bank_addr[47:40]),
      .wdata(bank_wdata[767:640]),
      .rdata(bank_rdata[767:640])
  );

  win_bank u_bank6 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce   (bank_ce[6]),
      .we   (bank_we[6]),
      .addr (bank_addr[55:48]),
      .wdata(bank_wdata[895:768]),
      .rdata(bank_rdata[895:768])
  );

  win_bank u_bank7 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce   (bank_ce[7]),
      .we   (bank_we[7]),
      .addr (bank_addr[63:56]),
      .wdata(bank_wdata[1023:896]),
      .rdata(bank_rdata[1023:896])
  );

  // search
  wire [10:0]      win_base;
  wire [10:0]      list_base;
  wire             search_start;
  wire             search_abort;
  wire             rank_done;
  wire [3:0]       peak_count;
  wire [8*14-1:0]  peak_lag;
  wire [8*20-1:0]  peak_energy;
  wire             map_read;
  wire [6:0]       map_word;
  wire [63:0]      soft_ram_rdata;

  corr_search #(
      .ENGINES(ENGINES)
  ) u_search (
      .clk          (clk),
      .rst          (rst_search),
      .scan_en      (scan_en),
      .search_start (search_start),
      .search_abort (search_abort),
      .win_base     (win_base),
      .list_base    (list_base),
      .cfg_pre_code (cfg_pre_code),
      .cfg_threshold(cfg_threshold),
      .map_read     (map_read),
      .map_word     (map_word),
      .map_data     (soft_ram_rdata),
      .corr_req     (corr_req),
      .corr_addr    (corr_addr),
      .corr_stall   (corr_stall),
      .corr_rdata   (corr_rdata),
      .corr_rvalid  (corr_rvalid),
      .rank_done    (rank_done),
      .peak_count   (peak_count),
      .peak_lag     (peak_lag),
      .peak_energy  (peak_energy)
  );

  // despreader
  wire        desp_start;
  wire        desp_abort;
  wire [13:0] desp_lag;
  wire        desp_half;
  wire        desp_done;
  wire [14:0] desp_tau_seg;
  wire        soft_we;
  wire [7:0]  soft_waddr;
  wire [63:0] soft_wdata;

  desp_top u_desp (
      .clk           (clk),
      .rst           (rst_desp),
      .scan_en       (scan_en),
      .desp_start    (desp_start),
      .desp_abort    (desp_abort),
      .desp_lag      (desp_lag),
      .desp_half     (desp_half),
      .win_base      (win_base),
      .cfg_pre_code  (cfg_pre_code),
      .cfg_data_code (cfg_data_code),
      .cfg_kp        (cfg_kp),
      .cfg_kf        (cfg_kf),
      .cfg_kt        (cfg_kt),
      .cfg_soft_scale(cfg_soft_scale),
      .desp_req      (desp_req),
      .desp_addr     (desp_addr),
      .desp_stall    (desp_stall),
      .desp_rdata    (desp_rdata),
      .desp_rvalid   (desp_rvalid),
      .soft_we       (soft_we),
      .soft_waddr    (soft_waddr),
      .soft_wdata    (soft_wdata),
      .desp_done     (desp_done),
      .desp_tau_seg  (desp_tau_seg)
  );

  // canceller
  wire        reest_start;
  wire        sub_start;
  wire        cancel_abort;
  wire [2:0]  canc_index;
  wire [13:0] canc_lag;
  wire [14:0] canc_tau_seg;
  wire        reest_done;
  wire        sub_done;
  wire        q_rd_req;
  wire [7:0]  q_rd_addr;
  wire        q_rd_gnt;
  wire [31:0] q_rdata;

  canc_top u_canc (
      .clk          (clk),
      .rst          (rst_canc),
      .scan_en      (scan_en),
      .win_base     (win_base),
      .cfg_pre_code (cfg_pre_code),
      .cfg_data_code(cfg_data_code),
      .cancel_abort (cancel_abort),
      .reest_start  (reest_start),
      .reest_index  (canc_index),
      .reest_lag    (canc_lag),
      .reest_tau_seg(canc_tau_seg),
      .reest_done   (reest_done),
      .sub_start    (sub_start),
      .sub_index    (canc_index),
      .sub_lag      (canc_lag),
      .sub_tau_seg  (canc_tau_seg),
      .sub_done     (sub_done),
      .reest_req    (reest_req),
      .reest_addr   (reest_addr),
      .reest_stall  (reest_stall),
      .reest_rdata  (reest_rdata),
      .reest_rvalid (reest_rvalid),
      .sub_rd_req   (sub_rd_req),
      .sub_rd_addr  (sub_rd_addr),
      .sub_wr_req   (sub_wr_req),
      .sub_wr_addr  (sub_wr_addr),
      .sub_wr_data  (sub_wr_data),
      .sub_stall    (sub_stall),
      .sub_rdata    (sub_rdata),
      .sub_rvalid   (sub_rvalid),
      .q_rd_req     (q_rd_req),
      .q_rd_addr    (q_rd_addr),
      .q_rd_gnt     (q_rd_gnt),
      .q_rdata      (q_rdata)
  );

  // sequencer
  wire [1:0]  half_free;
  wire        half_start;
  wire        start_select;
  wire        half_done;
  wire        half_abort;
  wire [61:0] half_header;
  wire        packet_sent;
  wire [4:0]  packet_epoch;
  wire [3:0]  sent_count;
  wire        list_start;
  wire        list_skip;
  wire        list_insert;
  wire [13:0] list_position;
  wire        status_request;
  wire [63:0] status_beat0;
  wire [63:0] status_beat1;
  wire        tags_issue;
  wire [4:0]  epoch;
  wire [3:0]  tag_count;
  wire        wait_open;
  wire        tag_return;
  wire [2:0]  return_index;
  wire        return_good;
  wire [7:0]  returned;
  wire [7:0]  renc_drop_count;

  seq_ctrl u_seq (
      .clk            (clk),
      .rst            (rst_ctrl),
      .scan_en        (scan_en),
      .win_ready      (win_ready),
      .ready_base     (ready_base),
      .ready_number   (ready_number),
      .cfg_iter_limit (cfg_iter_limit),
      .cfg_timeout    (cfg_timeout),
      .win_base       (win_base),
      .list_base      (list_base),
      .search_start   (search_start),
      .search_abort   (search_abort),
      .rank_done      (rank_done),
      .peak_count     (peak_count),
      .peak_lag       (peak_lag),
      .peak_energy    (peak_energy),
      .list_start     (list_start),
      .list_skip      (list_skip),
      .list_insert    (list_insert),
      .list_position  (list_position),
      .desp_start     (desp_start),
      .desp_abort     (desp_abort),
      .desp_lag       (desp_lag),
      .desp_half      (desp_half),
      .desp_done      (desp_done),
      .desp_tau_seg   (desp_tau_seg),
      .half_free      (half_free),
      .half_start     (half_start),
      .start_select   (start_select),
      .half_header    (half_header),
      .half_done      (half_done),
      .half_abort     (half_abort),
      .packet_sent    (packet_sent),
      .packet_epoch   (packet_epoch),
      .status_request (status_request),
      .status_beat0   (status_beat0),
      .status_beat1   (status_beat1),
      .status_taken   (status_taken),
      .reest_start    (reest_start),
      .sub_start      (sub_start),
      .cancel_abort   (cancel_abort),
      .canc_index     (canc_index),
      .canc_lag       (canc_lag),
      .canc_tau_seg   (canc_tau_seg),
      .reest_done     (reest_done),
      .sub_done       (sub_done),
      .tags_issue     (tags_issue),
      .epoch          (epoch),
      .tag_count      (tag_count),
      .sent_count     (sent_count),
      .wait_open      (wait_open),
      .tag_return     (tag_return),
      .return_index   (return_index),
      .return_good    (return_good),
      .returned       (returned),
      .renc_drop_count(renc_drop_count),
      .cfg_error_count(cfg_error_count)
  );

  // soft buffer and output stream
  wire [1:0]   half_full;
  wire [127:0] header_beats;
  wire         release_half;
  wire         release_select;
  wire         out_rd_req;
  wire [7:0]   out_rd_addr;
  wire         out_rd_gnt;
  wire [63:0]  out_rd_data;
  wire         soft_ram_ce;
  wire         soft_ram_we;
  wire [7:0]   soft_ram_addr;
  wire [63:0]  soft_ram_wdata;
  wire         map_ce;
  wire         map_we;
  wire [7:0]   map_addr;
  wire [63:0]  map_wdata;
  wire         map_clearing;

  list_map u_list (
      .clk            (clk),
      .rst            (rst_ctrl),
      .window_start   (list_start),
      .window_skip    (list_skip),
      .list_base      (list_base),
      .insert         (list_insert),
      .insert_position(list_position),
      .rank_read      (map_read),
      .rank_word      (map_word),
      .clearing       (map_clearing),
      .map_ce         (map_ce),
      .map_we         (map_we),
      .map_addr       (map_addr),
      .map_wdata      (map_wdata),
      .map_rdata      (soft_ram_rdata)
  );

  soft_buf u_soft (
      .clk           (clk),
      .rst           (rst_ctrl),
      .scan_en       (scan_en),
      .soft_we       (soft_we),
      .soft_waddr    (soft_waddr),
      .soft_wdata    (soft_wdata),
      .half_start    (half_start),
      .start_select  (start_select),
      .half_header   (half_header),
      .half_done     (half_done),
      .half_abort    (half_abort),
      .end_select    (desp_half),
      .half_free     (half_free),
      .half_full     (half_full),
      .header_beats  (header_beats),
      .release_half  (release_half),
      .release_select(release_select),
      .rd_req        (out_rd_req),
      .rd_addr       (out_rd_addr),
      .rd_gnt        (out_rd_gnt),
      .rd_data       (out_rd_data),
      .map_ce        (map_ce),
      .map_we        (map_we),
      .map_addr      (map_addr),
      .map_wdata     (map_wdata),
      .ram_ce        (soft_ram_ce),
      .ram_we        (soft_ram_we),
      .ram_addr      (soft_ram_addr),
      .ram_wdata     (soft_ram_wdata),
      .ram_rdata     (soft_ram_rdata)
  );

  soft_ram u_soft_ram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce   (soft_ram_ce),
      .we   (soft_ram_we),
      .addr (soft_ram_addr),
      .wdata(soft_ram_wdata),
      .rdata(soft_ram_rdata)
  );

  out_stream u_out (
      .clk           (clk),
      .rst           (rst_ctrl),
      .scan_en       (scan_en),
      .port_open     (port_open),
      .soft_tdata    (soft_tdata),
      .soft_tuser    (soft_tuser),
      .soft_tlast    (soft_tlast),
      .soft_tvalid   (soft_tvalid),
      .soft_tready   (soft_tready),
      .half_full     (half_full),
      .header_beats  (header_beats),
      .release_half  (release_half),
      .release_select(release_select),
      .rd_req        (out_rd_req),
      .rd_addr       (out_rd_addr),
      .rd_gnt        (out_rd_gnt),
      .rd_data       (out_rd_data),
      .status_request(status_request),
      .status_beat0  (status_beat0),
      .status_beat1  (status_beat1),
      .status_taken  (status_taken),
      .packet_sent   (packet_sent),
      .packet_epoch  (packet_epoch)
  );

  // re-encoded queue
  wire        renc_ram_ce;
  wire        renc_ram_we;
  wire [7:0]  renc_ram_addr;
  wire [31:0] renc_ram_wdata;
  wire [31:0] renc_ram_rdata;

  renc_rx u_renc (
      .clk         (clk),
      .rst         (rst_ctrl),
      .port_open   (port_open),
      .renc_tdata  (renc_tdata),
      .renc_tlast  (renc_tlast),
      .renc_tvalid (renc_tvalid),
      .renc_tready (renc_tready),
      .tags_issue  (tags_issue),
      .epoch       (epoch),
      .sent_count  (sent_count),
      .wait_open   (wait_open),
      .tag_return  (tag_return),
      .return_index(return_index),
      .return_good (return_good),
      .returned    (returned),
      .drop_clear  (status_taken),
      .drop_count  (renc_drop_count),
      .q_rd_req    (q_rd_req),
      .q_rd_addr   (q_rd_addr),
      .q_rd_gnt    (q_rd_gnt),
      .q_rdata     (q_rdata),
      .ram_ce      (renc_ram_ce),
      .ram_we      (renc_ram_we),
      .ram_addr    (renc_ram_addr),
      .ram_wdata   (renc_ram_wdata),
      .ram_rdata   (renc_ram_rdata)
  );

  renc_ram u_renc_ram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce   (renc_ram_ce),
      .we   (renc_ram_we),
      .addr (renc_ram_addr),
      .wdata(renc_ram_wdata),
      .rdata(renc_ram_rdata)
  );

  // The ports are closed for at least one cycle on each side of a reset.
  a_ports_closed: assert property (@(posedge clk)
      (smp_tready | renc_tready | soft_tvalid) |-> ~rst_ctrl & ~rst_front & ~$past(rst_ctrl));
  a_ports_stay_closed: assert property (@(posedge clk)
      (smp_tready | renc_tready | soft_tvalid) |=> ~rst_ctrl & ~rst_front);

endmodule
