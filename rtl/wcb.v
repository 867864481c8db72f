// Brackley-WCB top level
module wcb (
  input          vst_valid,
  output         vst_ready,
  input  [47:5]  vst_addr,
  input  [255:0] vst_data,
  input  [31:0]  vst_mask,
  input  [1:0]   vst_ord,
  input  [3:0]   vst_ord_id,
  input          sst_valid,
  output         sst_ready,
  input  [47:3]  sst_addr,
  input  [63:0]  sst_data,
  input  [7:0]   sst_mask,
  input  [1:0]   sst_ord,
  input  [3:0]   sst_ord_id,
  input          fnc_valid,
  output         fnc_ready,
  input  [1:0]   fnc_kind,
  input  [1:0]   fnc_stream,
  input  [3:0]   fnc_id,
  output         fnc_done_valid,
  output [3:0]   fnc_done_id,
  output         l2w_valid,
  input          l2w_ready,
  output [47:6]  l2w_addr,
  output         l2w_last,
  output [255:0] l2w_data,
  output [31:0]  l2w_mask,
  output [5:0]   l2w_id,
  input          l2b_valid,
  input  [5:0]   l2b_id,
  input          snp_valid,
  output         snp_ready,
  input  [47:6]  snp_addr,
  input  [3:0]   snp_id,
  output         snp_ack_valid,
  output [3:0]   snp_ack_id,
  input          core_clk,
  input          core_rst_n,
  input          apb_pclk,
  input          apb_presetn,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  input  [3:0]   apb_pstrb,
  input  [2:0]   apb_pprot,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  input          scan_en,
  input          scan_mode,
  input  [28:0]  scan_in,
  output [28:0]  scan_out
);

  // synchronize the resets
  wire core_reset_sync;
  wire apb_reset_n;

  wcb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_sync)
  );

  wcb_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // Register the core reset once more before it fans out to the centre and the slices, so
  // that the synchronizer's last stage drives a single load.
  reg core_reset_n;

  always @(posedge core_clk) begin
    core_reset_n <= core_reset_sync;
  end

  // Hold the handshake outputs low from the moment the core reset is asserted.
  // Their registers reset only at the next clock edge, and the synchronizer's
  // output falls at once.
  wire vst_ready_q;
  wire sst_ready_q;
  wire fnc_ready_q;
  wire snp_ready_q;
  wire fnc_done_valid_q;
  wire snp_ack_valid_q;
  wire l2w_valid_q;

  assign vst_ready = vst_ready_q & core_reset_sync;
  assign sst_ready = sst_ready_q & core_reset_sync;
  assign fnc_ready = fnc_ready_q & core_reset_sync;
  assign snp_ready = snp_ready_q & core_reset_sync;
  assign fnc_done_valid = fnc_done_valid_q & core_reset_sync;
  assign snp_ack_valid = snp_ack_valid_q & core_reset_sync;
  assign l2w_valid = l2w_valid_q & core_reset_sync;

  // settings
  wire        set_req;
  wire [21:0] set_data;
  wire        set_ack;
  wire        fetch_req;
  wire        stat_req;
  wire [39:0] stat_data;
  wire        stat_ack;
  wire        ack_dropped;
  wire [5:0]  watermark;
  wire [15:0] timeout;
  wire        settings_valid;

  wcb_apb_regs u_apb_regs (
    .apb_pclk    (apb_pclk),
    .rst_n       (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .set_req     (set_req),
    .set_data    (set_data),
    .set_ack     (set_ack),
    .fetch_req   (fetch_req),
    .stat_req    (stat_req),
    .stat_data   (stat_data),
    .stat_ack    (stat_ack)
  );

  wcb_settings_core u_settings (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .set_req        (set_req),
    .set_data       (set_data),
    .set_ack        (set_ack),
    .fetch_req      (fetch_req),
    .stat_req       (stat_req),
    .stat_data      (stat_data),
    .stat_ack       (stat_ack),
    .ack_dropped    (ack_dropped),
    .watermark      (watermark),
    .timeout        (timeout),
    .settings_valid (settings_valid)
  );

  // side bus slots
  wire [3:0]   west_st_valid;
  wire [38:0]  west_st_tag;
  wire         west_st_beat;
  wire [255:0] west_st_data;
  wire [31:0]  west_st_mask;
  wire         west_st_stream;
  wire [2:0]   west_st_epoch;
  wire         west_st_release;
  wire         west_st_waited;
  wire         west_mk_valid;
  wire [1:0]   west_mk_close;
  wire         west_sn_valid;
  wire [41:0]  west_sn_line;
  wire [3:0]   east_st_valid;
  wire [38:0]  east_st_tag;
  wire         east_st_beat;
  wire [255:0] east_st_data;
  wire [31:0]  east_st_mask;
  wire         east_st_stream;
  wire [2:0]   east_st_epoch;
  wire         east_st_release;
  wire         east_st_waited;
  wire         east_mk_valid;
  wire [1:0]   east_mk_close;
  wire         east_sn_valid;
  wire [41:0]  east_sn_line;

  // router, credit and tracker links
  wire        credit_ok_scalar;
  wire        credit_ok_vector;
  wire        epoch_ok_scalar;
  wire        epoch_ok_vector;
  wire        request_ok;
  wire [2:0]  epoch_scalar;
  wire [2:0]  epoch_vector;
  wire        snoop_valid;
  wire [41:0] snoop_line;
  wire        store_scalar_valid;
  wire [2:0]  store_scalar_slice;
  wire        store_vector_valid;
  wire [2:0]  store_vector_slice;
  wire        release_scalar;
  wire [3:0]  release_scalar_id;
  wire        release_vector;
  wire [3:0]  release_vector_id;
  wire        request_valid;
  wire        request_acquire;
  wire [1:0]  request_stream;
  wire [3:0]  request_id;
  wire        marker_push;
  wire [1:0]  marker_scalar_count;
  wire [1:0]  marker_vector_count;
  wire [7:0]  rel_scalar;
  wire [7:0]  rel_vector;

  // slice reports and drain buses
  wire [7:0]    dr_req;
  wire [7:0]    dr_grant;
  wire [7:0]    dr_valid;
  wire [335:0]  dr_line;
  wire [2047:0] dr_data;
  wire [255:0]  dr_mask;
  wire [7:0]    dr_last;
  wire [7:0]    dr_stream;
  wire [23:0]   dr_epoch;
  wire [7:0]    dr_release;
  wire [7:0]    mk_done;
  wire [7:0]    sn_done;
  wire [7:0]    alloc_valid;
  wire [7:0]    alloc_stream;
  wire [23:0]   alloc_epoch;
  wire [15:0]   credit_scalar;
  wire [15:0]   credit_vector;

  wcb_router u_router (
    .core_clk            (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .vst_valid           (vst_valid),
    .vst_ready           (vst_ready_q),
    .vst_addr            (vst_addr),
    .vst_data            (vst_data),
    .vst_mask            (vst_mask),
    .vst_ord             (vst_ord),
    .vst_ord_id          (vst_ord_id),
    .sst_valid           (sst_valid),
    .sst_ready           (sst_ready_q),
    .sst_addr            (sst_addr),
    .sst_data            (sst_data),
    .sst_mask            (sst_mask),
    .sst_ord             (sst_ord),
    .sst_ord_id          (sst_ord_id),
    .fnc_valid           (fnc_valid),
    .fnc_ready           (fnc_ready_q),
    .fnc_kind            (fnc_kind),
    .fnc_stream          (fnc_stream),
    .fnc_id              (fnc_id),
    .settings_valid      (settings_valid),
    .credit_ok_scalar    (credit_ok_scalar),
    .credit_ok_vector    (credit_ok_vector),
    .epoch_ok_scalar     (epoch_ok_scalar),
    .epoch_ok_vector     (epoch_ok_vector),
    .request_ok          (request_ok),
    .epoch_scalar        (epoch_scalar),
    .epoch_vector        (epoch_vector),
    .snoop_valid         (snoop_valid),
    .snoop_line          (snoop_line),
    .store_scalar_valid  (store_scalar_valid),
    .store_scalar_slice  (store_scalar_slice),
    .store_vector_valid  (store_vector_valid),
    .store_vector_slice  (store_vector_slice),
    .release_scalar      (release_scalar),
    .release_scalar_id   (release_scalar_id),
    .release_vector      (release_vector),
    .release_vector_id   (release_vector_id),
    .request_valid       (request_valid),
    .request_acquire     (request_acquire),
    .request_stream      (request_stream),
    .request_id          (request_id),
    .marker_push         (marker_push),
    .marker_scalar_count (marker_scalar_count),
    .marker_vector_count (marker_vector_count),
    .west_st_valid       (west_st_valid),
    .west_st_tag         (west_st_tag),
    .west_st_beat        (west_st_beat),
    .west_st_data        (west_st_data),
    .west_st_mask        (west_st_mask),
    .west_st_stream      (west_st_stream),
    .west_st_epoch       (west_st_epoch),
    .west_st_release     (west_st_release),
    .west_st_waited      (west_st_waited),
    .west_mk_valid       (west_mk_valid),
    .west_mk_close       (west_mk_close),
    .west_sn_valid       (west_sn_valid),
    .west_sn_line        (west_sn_line),
    .east_st_valid       (east_st_valid),
    .east_st_tag         (east_st_tag),
    .east_st_beat        (east_st_beat),
    .east_st_data        (east_st_data),
    .east_st_mask        (east_st_mask),
    .east_st_stream      (east_st_stream),
    .east_st_epoch       (east_st_epoch),
    .east_st_release     (east_st_release),
    .east_st_waited      (east_st_waited),
    .east_mk_valid       (east_mk_valid),
    .east_mk_close       (east_mk_close),
    .east_sn_valid       (east_sn_valid),
    .east_sn_line        (east_sn_line)
  );

  wcb_credits u_credits (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .store_scalar_valid (store_scalar_valid),
    .store_scalar_slice (store_scalar_slice),
    .store_vector_valid (store_vector_valid),
    .store_vector_slice (store_vector_slice),
    .credit_scalar      (credit_scalar),
    .credit_vector      (credit_vector),
    .credit_ok_scalar   (credit_ok_scalar),
    .credit_ok_vector   (credit_ok_vector)
  );

  // drain acknowledges
  wire        ack_valid;
  wire        ack_stream;
  wire [2:0]  ack_epoch;
  wire        ack_release;
  wire [7:0]  granted_lines;
  wire [7:0]  written_lines;

  wcb_tracker u_tracker (
    .core_clk            (core_clk),
    .rst_n               (core_reset_n),
    .release_scalar      (release_scalar),
    .release_scalar_id   (release_scalar_id),
    .release_vector      (release_vector),
    .release_vector_id   (release_vector_id),
    .request_valid       (request_valid),
    .request_acquire     (request_acquire),
    .request_stream      (request_stream),
    .request_id          (request_id),
    .marker_push         (marker_push),
    .marker_scalar_count (marker_scalar_count),
    .marker_vector_count (marker_vector_count),
    .mk_done             (mk_done),
    .alloc_valid         (alloc_valid),
    .alloc_stream        (alloc_stream),
    .alloc_epoch         (alloc_epoch),
    .ack_valid           (ack_valid),
    .ack_stream          (ack_stream),
    .ack_epoch           (ack_epoch),
    .ack_release         (ack_release),
    .epoch_scalar        (epoch_scalar),
    .epoch_vector        (epoch_vector),
    .epoch_ok_scalar     (epoch_ok_scalar),
    .epoch_ok_vector     (epoch_ok_vector),
    .request_ok          (request_ok),
    .rel_scalar          (rel_scalar),
    .rel_vector          (rel_vector),
    .fnc_done_valid      (fnc_done_valid_q),
    .fnc_done_id         (fnc_done_id)
  );

  wcb_snoop u_snoop (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .settings_valid (settings_valid),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready_q),
    .snp_addr       (snp_addr),
    .snp_id         (snp_id),
    .snoop_valid    (snoop_valid),
    .snoop_line     (snoop_line),
    .sn_done        (sn_done),
    .granted_lines  (granted_lines),
    .written_lines  (written_lines),
    .snp_ack_valid  (snp_ack_valid_q),
    .snp_ack_id     (snp_ack_id)
  );

  // slices, 0 to 3 west and 4 to 7 east
  wcb_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .slice_id      (3'd0),
    .st_valid      (west_st_valid[0]),
    .st_tag        (west_st_tag),
    .st_beat       (west_st_beat),
    .st_data       (west_st_data),
    .st_mask       (west_st_mask),
    .st_stream     (west_st_stream),
    .st_epoch      (west_st_epoch),
    .st_release    (west_st_release),
    .st_waited     (west_st_waited),
    .mk_valid      (west_mk_valid),
    .mk_close      (west_mk_close),
    .sn_valid      (west_sn_valid),
    .sn_line       (west_sn_line),
    .rel_scalar    (rel_scalar),
    .rel_vector    (rel_vector),
    .watermark     (watermark),
    .timeout       (timeout),
    .dr_req        (dr_req[0]),
    .dr_grant      (dr_grant[0]),
    .dr_valid      (dr_valid[0]),
    .dr_line       (dr_line[41:0]),
    .dr_data       (dr_data[255:0]),
    .dr_mask       (dr_mask[31:0]),
    .dr_last       (dr_last[0]),
    .dr_stream     (dr_stream[0]),
    .dr_epoch      (dr_epoch[2:0]),
    .dr_release    (dr_release[0]),
    .mk_done       (mk_done[0]),
    .sn_done       (sn_done[0]),
    .alloc_valid   (alloc_valid[0]),
    .alloc_stream  (alloc_stream[0]),
    .alloc_epoch   (alloc_epoch[2:0]),
    .credit_scalar (credit_scalar[1:0]),
    .credit_vector (credit_vector[1:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2:0]),
    .scan_out      (scan_out[2:0])
  );

  wcb_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .slice_id      (3'd1),
    .st_valid      (west_st_valid[1]),
    .st_tag        (west_st_tag),
    .st_beat       (west_st_beat),
    .st_data       (west_st_data),
    .st_mask       (west_st_mask),
    .st_stream     (west_st_stream),
    .st_epoch      (west_st_epoch),
    .st_release    (west_st_release),
    .st_waited     (west_st_waited),
    .mk_valid      (west_mk_valid),
    .mk_close      (west_mk_close),
    .sn_valid      (west_sn_valid),
    .sn_line       (west_sn_line),
    .rel_scalar    (rel_scalar),
    .rel_vector    (rel_vector),
    .watermark     (watermark),
    .timeout       (timeout),
    .dr_req        (dr_req[1]),
    .dr_grant      (dr_grant[1]),
    .dr_valid      (dr_valid[1]),
    .dr_line       (dr_line[83:42]),
    .dr_data       (dr_data[511:256]),
    .dr_mask       (dr_mask[63:32]),
    .dr_last       (dr_last[1]),
    .dr_stream     (dr_stream[1]),
    .dr_epoch      (dr_epoch[5:3]),
    .dr_release    (dr_release[1]),
    .mk_done       (mk_done[1]),
    .sn_done       (sn_done[1]),
    .alloc_valid   (alloc_valid[1]),
    .alloc_stream  (alloc_stream[1]),
    .alloc_epoch   (alloc_epoch[5:3]),
    .credit_scalar (credit_scalar[3:2]),
    .credit_vector (credit_vector[3:2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:3]),
    .scan_out      (scan_out[5:3])
  );

  wcb_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .slice_id      (3'd2),
    .st_valid      (west_st_valid[2]),
    .st_tag        (west_st_tag),
    .st_beat       (west_st_beat),
    .st_data       (west_st_data),
    .st_mask       (west_st_mask),
    .st_stream     (west_st_stream),
    .st_epoch      (west_st_epoch),
    .st_release    (west_st_release),
    .st_waited     (west_st_waited),
    .mk_valid      (west_mk_valid),
    .mk_close      (west_mk_close),
    .sn_valid      (west_sn_valid),
    .sn_line       (west_sn_line),
    .rel_scalar    (rel_scalar),
    .rel_vector    (rel_vector),
    .watermark     (watermark),
    .timeout       (timeout),
    .dr_req        (dr_req[2]),
    .dr_grant      (dr_grant[2]),
    .dr_valid      (dr_valid[2]),
    .dr_line       (dr_line[125:84]),
    .dr_data       (dr_data[767:512]),
    .dr_mask       (dr_mask[95:64]),
    .dr_last       (dr_last[2]),
    .dr_stream     (dr_stream[2]),
    .dr_epoch      (dr_epoch[8:6]),
    .dr_release    (dr_release[2]),
    .mk_done       (mk_done[2]),
    .sn_done       (sn_done[2]),
    .alloc_valid   (alloc_valid[2]),
    .alloc_stream  (alloc_stream[2]),
    .alloc_epoch   (alloc_epoch[8:6]),
    .credit_scalar (credit_scalar[5:4]),
    .credit_vector (credit_vector[5:4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8:6]),
    .scan_out      (scan_out[8:6])
  );

  wcb_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .slice_id      (3'd3),
    .st_valid      (west_st_valid[3]),
    .st_tag        (west_st_tag),
    .st_beat       (west_st_beat),
    .st_data       (west_st_data),
    .st_mask       (west_st_mask),
    .st_stream     (west_st_stream),
    .st_epoch      (west_st_epoch),
    .st_release    (west_st_release),
    .st_waited     (west_st_waited),
    .mk_valid      (west_mk_valid),
    .mk_close      (west_mk_close),
    .sn_valid      (west_sn_valid),
    .sn_line       (west_sn_line),
    .rel_scalar    (rel_scalar),
    .rel_vector    (rel_vector),
    .watermark     (watermark),
    .timeout       (timeout),
    .dr_req        (dr_req[3]),
    .dr_grant      (dr_grant[3]),
    .dr_valid      (dr_valid[3]),
    .dr_line       (dr_line[167:126]),
    .dr_data       (dr_data[1023:768]),
    .dr_mask       (dr_mask[127:96]),
    .dr_last       (dr_last[3]),
    .dr_stream     (dr_stream[3]),
    .dr_epoch      (dr_epoch[11:9]),
    .dr_release    (dr_release[3]),
    .mk_done       (mk_done[3]),
    .sn_done       (sn_done[3]),
    .alloc_valid   (alloc_valid[3]),
    .alloc_stream  (alloc_stream[3]),
    .alloc_epoch   (alloc_epoch[11:9]),
    .credit_scalar (credit_scalar[7:6]),
    .credit_vector (credit_vector[7:6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:9]),
    .scan_out      (scan_out[11:9])
  );

  wcb_slice u_slice4 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .slice_id      (3'd4),
    .st_valid      (east_st_valid[0]),
    .st_tag        (east_st_tag),
    .st_beat       (east_st_beat),
    .st_data       (east_st_data),
    .st_mask       (east_st_mask),
    .st_stream     (east_st_stream),
    .st_epoch      (east_st_epoch),
    .st_release    (east_st_release),
    .st_waited     (east_st_waited),
    .mk_valid      (east_mk_valid),
    .mk_close      (east_mk_close),
    .sn_valid      (east_sn_valid),
    .sn_line       (east_sn_line),
    .rel_scalar    (rel_scalar),
    .rel_vector    (rel_vector),
    .watermark     (watermark),
    .timeout       (timeout),
    .dr_req        (dr_req[4]),
    .dr_grant      (dr_grant[4]),
    .dr_valid      (dr_valid[4]),
    .dr_line       (dr_line[209:168]),
    .dr_data       (dr_data[1279:1024]),
    .dr_mask       (dr_mask[159:128]),
    .dr_last       (dr_last[4]),
    .dr_stream     (dr_stream[4]),
    .dr_epoch      (dr_epoch[14:12]),
    .dr_release    (dr_release[4]),
    .mk_done       (mk_done[4]),
    .sn_done       (sn_done[4]),
    .alloc_valid   (alloc_valid[4]),
    .alloc_stream  (alloc_stream[4]),
    .alloc_epoch   (alloc_epoch[14:12]),
    .credit_scalar (credit_scalar[9:8]),
    .credit_vector (credit_vector[9:8]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[14:12]),
    .scan_out      (scan_out[14:12])
  );

  wcb_slice u_slice5 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .slice_id      (3'd5),
    .st_valid      (east_st_valid[1]),
    .st_tag        (east_st_tag),
    .st_beat       (east_st_beat),
    .st_data       (east_st_data),
    .st_mask       (east_st_mask),
    .st_stream     (east_st_stream),
    .st_epoch      (east_st_epoch),
    .st_release    (east_st_release),
    .st_waited     (east_st_waited),
    .mk_valid      (east_mk_valid),
    .mk_close      (east_mk_close),
    .sn_valid      (east_sn_valid),
    .sn_line       (east_sn_line),
    .rel_scalar    (rel_scalar),
    .rel_vector    (rel_vector),
    .watermark     (watermark),
    .timeout       (timeout),
    .dr_req        (dr_req[5]),
    .dr_grant      (dr_grant[5]),
    .dr_valid      (dr_valid[5]),
    .dr_line       (dr_line[251:210]),
    .dr_data       (dr_data[1535:1280]),
    .dr_mask       (dr_mask[191:160]),
    .dr_last       (dr_last[5]),
    .dr_stream     (dr_stream[5]),
    .dr_epoch      (dr_epoch[17:15]),
    .dr_release    (dr_release[5]),
    .mk_done       (mk_done[5]),
    .sn_done       (sn_done[5]),
    .alloc_valid   (alloc_valid[5]),
    .alloc_stream  (alloc_stream[5]),
    .alloc_epoch   (alloc_epoch[17:15]),
    .credit_scalar (credit_scalar[11:10]),
    .credit_vector (credit_vector[11:10]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:15]),
    .scan_out      (scan_out[17:15])
  );

  wcb_slice u_slice6 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .slice_id      (3'd6),
    .st_valid      (east_st_valid[2]),
    .st_tag        (east_st_tag),
    .st_beat       (east_st_beat),
    .st_data       (east_st_data),
    .st_mask       (east_st_mask),
    .st_stream     (east_st_stream),
    .st_epoch      (east_st_epoch),
    .st_release    (east_st_release),
    .st_waited     (east_st_waited),
    .mk_valid      (east_mk_valid),
    .mk_close      (east_mk_close),
    .sn_valid      (east_sn_valid),
    .sn_line       (east_sn_line),
    .rel_scalar    (rel_scalar),
    .rel_vector    (rel_vector),
    .watermark     (watermark),
    .timeout       (timeout),
    .dr_req        (dr_req[6]),
    .dr_grant      (dr_grant[6]),
    .dr_valid      (dr_valid[6]),
    .dr_line       (dr_line[293:252]),
    .dr_data       (dr_data[1791:1536]),
    .dr_mask       (dr_mask[223:192]),
    .dr_last       (dr_last[6]),
    .dr_stream     (dr_stream[6]),
    .dr_epoch      (dr_epoch[20:18]),
    .dr_release    (dr_release[6]),
    .mk_done       (mk_done[6]),
    .sn_done       (sn_done[6]),
    .alloc_valid   (alloc_valid[6]),
    .alloc_stream  (alloc_stream[6]),
    .alloc_epoch   (alloc_epoch[20:18]),
    .credit_scalar (credit_scalar[13:12]),
    .credit_vector (credit_vector[13:12]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[20:18]),
    .scan_out      (scan_out[20:18])
  );

  wcb_slice u_slice7 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .slice_id      (3'd7),
    .st_valid      (east_st_valid[3]),
    .st_tag        (east_st_tag),
    .st_beat       (east_st_beat),
    .st_data       (east_st_data),
    .st_mask       (east_st_mask),
    .st_stream     (east_st_stream),
    .st_epoch      (east_st_epoch),
    .st_release    (east_st_release),
    .st_waited     (east_st_waited),
    .mk_valid      (east_mk_valid),
    .mk_close      (east_mk_close),
    .sn_valid      (east_sn_valid),
    .sn_line       (east_sn_line),
    .rel_scalar    (rel_scalar),
    .rel_vector    (rel_vector),
    .watermark     (watermark),
    .timeout       (timeout),
    .dr_req        (dr_req[7]),
    .dr_grant      (dr_grant[7]),
    .dr_valid      (dr_valid[7]),
    .dr_line       (dr_line[335:294]),
    .dr_data       (dr_data[2047:1792]),
    .dr_mask       (dr_mask[255:224]),
    .dr_last       (dr_last[7]),
    .dr_stream     (dr_stream[7]),
    .dr_epoch      (dr_epoch[23:21]),
    .dr_release    (dr_release[7]),
    .mk_done       (mk_done[7]),
    .sn_done       (sn_done[7]),
    .alloc_valid   (alloc_valid[7]),
    .alloc_stream  (alloc_stream[7]),
    .alloc_epoch   (alloc_epoch[23:21]),
    .credit_scalar (credit_scalar[15:14]),
    .credit_vector (credit_vector[15:14]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:21]),
    .scan_out      (scan_out[23:21])
  );

  // gather each slice's drain outputs, zero unless a beat is sent
  wire [336:0] drain_0 = {dr_valid[0], dr_line[41:0], dr_data[255:0], dr_mask[31:0], dr_last[0], dr_stream[0], dr_epoch[2:0], dr_release[0]};
  wire [336:0] drain_1 = {dr_valid[1], dr_line[83:42], dr_data[511:256], dr_mask[63:32], dr_last[1], dr_stream[1], dr_epoch[5:3], dr_release[1]};
  wire [336:0] drain_2 = {dr_valid[2], dr_line[125:84], dr_data[767:512], dr_mask[95:64], dr_last[2], dr_stream[2], dr_epoch[8:6], dr_release[2]};
  wire [336:0] drain_3 = {dr_valid[3], dr_line[167:126], dr_data[1023:768], dr_mask[127:96], dr_last[3], dr_stream[3], dr_epoch[11:9], dr_release[3]};
  wire [336:0] drain_4 = {dr_valid[4], dr_line[209:168], dr_data[1279:1024], dr_mask[159:128], dr_last[4], dr_stream[4], dr_epoch[14:12], dr_release[4]};
  wire [336:0] drain_5 = {dr_valid[5], dr_line[251:210], dr_data[1535:1280], dr_mask[191:160], dr_last[5], dr_stream[5], dr_epoch[17:15], dr_release[5]};
  wire [336:0] drain_6 = {dr_valid[6], dr_line[293:252], dr_data[1791:1536], dr_mask[223:192], dr_last[6], dr_stream[6], dr_epoch[20:18], dr_release[6]};
  wire [336:0] drain_7 = {dr_valid[7], dr_line[335:294], dr_data[2047:1792], dr_mask[255:224], dr_last[7], dr_stream[7], dr_epoch[23:21], dr_release[7]};

  // Join each side's drain outputs in a chain from the far end, so that one
  // bus crosses each slice. The joins stay modules of their own through
  // synthesis, and placement puts each in the channel by the pins of its
  // nearer slice.
  wire [336:0] west_join1;
  wire [336:0] west_join2;
  wire [336:0] west_drain;
  wire [336:0] east_join1;
  wire [336:0] east_join2;
  wire [336:0] east_drain;

  wcb_drain_join u_west_join1 (
    .near   (drain_1),
    .far    (drain_0),
    .joined (west_join1)
  );

  wcb_drain_join u_west_join2 (
    .near   (drain_2),
    .far    (west_join1),
    .joined (west_join2)
  );

  wcb_drain_join u_west_join3 (
    .near   (drain_3),
    .far    (west_join2),
    .joined (west_drain)
  );

  wcb_drain_join u_east_join1 (
    .near   (drain_6),
    .far    (drain_7),
    .joined (east_join1)
  );

  wcb_drain_join u_east_join2 (
    .near   (drain_5),
    .far    (east_join1),
    .joined (east_join2)
  );

  wcb_drain_join u_east_join3 (
    .near   (drain_4),
    .far    (east_join2),
    .joined (east_drain)
  );

  wire         west_valid = west_drain[336];
  wire [41:0]  west_line = west_drain[335:294];
  wire [255:0] west_data = west_drain[293:38];
  wire [31:0]  west_mask = west_drain[37:6];
  wire         west_last = west_drain[5];
  wire         west_stream = west_drain[4];
  wire [2:0]   west_epoch = west_drain[3:1];
  wire         west_release = west_drain[0];
  wire         east_valid = east_drain[336];
  wire [41:0]  east_line = east_drain[335:294];
  wire [255:0] east_data = east_drain[293:38];
  wire [31:0]  east_mask = east_drain[37:6];
  wire         east_last = east_drain[5];
  wire         east_stream = east_drain[4];
  wire [2:0]   east_epoch = east_drain[3:1];
  wire         east_release = east_drain[0];

  // L2 write port and acknowledges
  // l2b is ignored until the core holds its settings, as in reset.
  wcb_drain u_drain (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .dr_req        (dr_req),
    .dr_grant      (dr_grant),
    .west_valid    (west_valid),
    .west_line     (west_line),
    .west_data     (west_data),
    .west_mask     (west_mask),
    .west_last     (west_last),
    .west_stream   (west_stream),
    .west_epoch    (west_epoch),
    .west_release  (west_release),
    .east_valid    (east_valid),
    .east_line     (east_line),
    .east_data     (east_data),
    .east_mask     (east_mask),
    .east_last     (east_last),
    .east_stream   (east_stream),
    .east_epoch    (east_epoch),
    .east_release  (east_release),
    .l2w_valid     (l2w_valid_q),
    .l2w_ready     (l2w_ready),
    .l2w_addr      (l2w_addr),
    .l2w_last      (l2w_last),
    .l2w_data      (l2w_data),
    .l2w_mask      (l2w_mask),
    .l2w_id        (l2w_id),
    .l2b_valid     (l2b_valid & settings_valid),
    .l2b_id        (l2b_id),
    .ack_valid     (ack_valid),
    .ack_stream    (ack_stream),
    .ack_epoch     (ack_epoch),
    .ack_release   (ack_release),
    .ack_dropped   (ack_dropped),
    .granted_lines (granted_lines),
    .written_lines (written_lines)
  );

  // tie off the top's own chains, stitched after synthesis
  assign scan_out[28:24] = 5'b00000;

endmodule
