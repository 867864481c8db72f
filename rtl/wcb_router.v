// Store router
module wcb_router (
  input          core_clk,
  input          rst_n,
  input          scan_en,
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
  input          settings_valid,
  input          credit_ok_scalar,
  input          credit_ok_vector,
  input          epoch_ok_scalar,
  input          epoch_ok_vector,
  input          request_ok,
  input  [2:0]   epoch_scalar,
  input  [2:0]   epoch_vector,
  input          snoop_valid,
  input  [41:0]  snoop_line,
  output         store_scalar_valid,
  output [2:0]   store_scalar_slice,
  output         store_vector_valid,
  output [2:0]   store_vector_slice,
  output         release_scalar,
  output [3:0]   release_scalar_id,
  output         release_vector,
  output [3:0]   release_vector_id,
  output         request_valid,
  output         request_acquire,
  output [1:0]   request_stream,
  output [3:0]   request_id,
  output         marker_push,
  output [1:0]   marker_scalar_count,
  output [1:0]   marker_vector_count,
  output [3:0]   west_st_valid,
  output [38:0]  west_st_tag,
  output         west_st_beat,
  output [255:0] west_st_data,
  output [31:0]  west_st_mask,
  output         west_st_stream,
  output [2:0]   west_st_epoch,
  output         west_st_release,
  output         west_st_waited,
  output         west_mk_valid,
  output [1:0]   west_mk_close,
  output         west_sn_valid,
  output [41:0]  west_sn_line,
  output [3:0]   east_st_valid,
  output [38:0]  east_st_tag,
  output         east_st_beat,
  output [255:0] east_st_data,
  output [31:0]  east_st_mask,
  output         east_st_stream,
  output [2:0]   east_st_epoch,
  output         east_st_release,
  output         east_st_waited,
  output         east_mk_valid,
  output [1:0]   east_mk_close,
  output         east_sn_valid,
  output [41:0]  east_sn_line
);

  // fold a line address to its slice
  function [2:0] fold;
    input [41:0] line;
    integer group;
    begin
      fold = 3'b000;
      for (group = 0; group < 14; group = group + 1) begin
        fold = fold ^ line[3*group +: 3];
      end
    end
  endfunction

  reg vst_ready_q;
  reg sst_ready_q;
  reg fnc_ready_q;

  assign vst_ready = vst_ready_q;
  assign sst_ready = sst_ready_q;
  assign fnc_ready = fnc_ready_q;

  // port control registers
  reg         vector_valid;
  reg         vector_new;
  reg         vector_wait;
  reg         scalar_valid;
  reg         scalar_new;
  reg         scalar_wait;

  // port data registers
  reg  [2:0]   vector_slice;
  reg  [38:0]  vector_tag;
  reg          vector_beat;
  reg  [255:0] vector_data;
  reg  [31:0]  vector_mask;
  reg          vector_release;
  reg  [3:0]   vector_release_id;
  reg  [2:0]   scalar_slice;
  reg  [38:0]  scalar_tag;
  reg          scalar_beat;
  reg  [1:0]   scalar_lane;
  reg  [63:0]  scalar_data;
  reg  [7:0]   scalar_mask;
  reg          scalar_release;
  reg  [3:0]   scalar_release_id;

  // hash the pins ahead of the port registers
  wire        vector_accept = vst_valid & vst_ready_q;
  wire        scalar_accept = sst_valid & sst_ready_q;
  wire [2:0]  vector_pin_slice = fold(vst_addr[47:6]);
  wire [2:0]  scalar_pin_slice = fold(sst_addr[47:6]);

  // Predict the side bus loser from the pins, so that its ready is already low in the
  // cycle after acceptance. A waiting store always launches next, and its port accepts
  // nothing meanwhile, so at most one store waits and none waits twice. Ties go to the
  // vector port.
  wire vector_waiting = vector_valid & vector_wait;
  wire scalar_waiting = scalar_valid & scalar_wait;
  wire vector_loses = vector_accept & scalar_waiting & (scalar_slice[2] == vector_pin_slice[2]);
  wire scalar_loses = scalar_accept
                    & ((vector_waiting & (vector_slice[2] == scalar_pin_slice[2]))
                    | (vector_accept & (vector_pin_slice[2] == scalar_pin_slice[2])));

  always @(posedge core_clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      vector_new <= 1'b0;
      vector_wait <= 1'b0;
      scalar_valid <= 1'b0;
      scalar_new <= 1'b0;
      scalar_wait <= 1'b0;
    end else begin
      vector_valid <= vector_accept | vector_waiting;
      vector_new <= vector_accept;
      vector_wait <= vector_loses;
      scalar_valid <= scalar_accept | scalar_waiting;
      scalar_new <= scalar_accept;
      scalar_wait <= scalar_loses;
    end
  end

  // capture accepted stores
  wire vector_clk;
  wire scalar_clk;

  wcb_clkgate u_vector_gate (
    .clk         (core_clk),
    .enable      (vector_accept),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  wcb_clkgate u_scalar_gate (
    .clk         (core_clk),
    .enable      (scalar_accept),
    .test_enable (scan_en),
    .gated_clk   (scalar_clk)
  );

  always @(posedge vector_clk) begin
    vector_slice <= vector_pin_slice;
    vector_tag <= vst_addr[47:9];
    vector_beat <= vst_addr[5];
    vector_data <= vst_data;
    vector_mask <= vst_mask;
    vector_release <= (vst_ord == 2'b01);
    vector_release_id <= vst_ord_id;
  end

  always @(posedge scalar_clk) begin
    scalar_slice <= scalar_pin_slice;
    scalar_tag <= sst_addr[47:9];
    scalar_beat <= sst_addr[5];
    scalar_lane <= sst_addr[4:3];
    scalar_data <= sst_data;
    scalar_mask <= sst_mask;
    scalar_release <= (sst_ord == 2'b01);
    scalar_release_id <= sst_ord_id;
  end

  // capture ordering requests
  reg        fence_new;
  reg        fence_acquire;
  reg [1:0]  fence_stream;
  reg [3:0]  fence_id;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      fence_new <= 1'b0;
    end else begin
      fence_new <= fnc_valid & fnc_ready_q;
    end
  end

  always @(posedge core_clk) begin
    if (fnc_valid & fnc_ready_q) begin
      fence_acquire <= (fnc_kind == 2'b01);
      fence_stream <= fnc_stream;
      fence_id <= fnc_id;
    end
  end

  // report stores and boundaries in their first cycle
  assign store_vector_valid = vector_new;
  assign store_vector_slice = vector_slice;
  assign store_scalar_valid = scalar_new;
  assign store_scalar_slice = scalar_slice;
  assign release_vector = vector_new & vector_release;
  assign release_vector_id = vector_release_id;
  assign release_scalar = scalar_new & scalar_release;
  assign release_scalar_id = scalar_release_id;

  // An acquire on no stream still waits for its release, so it is kept on the scalar stream.
  assign request_valid = fence_new;
  assign request_acquire = fence_acquire;
  assign request_stream = (fence_acquire & (fence_stream == 2'b00)) ? 2'b01 : fence_stream;
  assign request_id = fence_id;

  // stamp epochs, a release store after its own boundary
  reg  [2:0] vector_epoch_held;
  reg  [2:0] scalar_epoch_held;
  wire [2:0] vector_epoch = vector_new ? (epoch_vector + {2'b00, vector_release}) : vector_epoch_held;
  wire [2:0] scalar_epoch = scalar_new ? (epoch_scalar + {2'b00, scalar_release}) : scalar_epoch_held;

  always @(posedge core_clk) begin
    vector_epoch_held <= vector_epoch;
    scalar_epoch_held <= scalar_epoch;
  end

  // update the port readies
  always @(posedge core_clk) begin
    if (!rst_n) begin
      vst_ready_q <= 1'b0;
      sst_ready_q <= 1'b0;
      fnc_ready_q <= 1'b0;
    end else begin
      vst_ready_q <= settings_valid & credit_ok_vector & epoch_ok_vector & !vector_loses;
      sst_ready_q <= settings_valid & credit_ok_scalar & epoch_ok_scalar & !scalar_loses;
      fnc_ready_q <= settings_valid & epoch_ok_scalar & epoch_ok_vector & request_ok;
    end
  end

  // stage markers and snoops
  // Both go into the slots two edges after their acceptance, on both sides. A store accepted
  // at their edge launches by then, in the slot before or, if it waited for its side bus, in
  // theirs. Any other store in their slot was accepted at the next edge, so st_waited tells
  // the slice whether the marker and snoop apply to the slot's store.
  wire       close_scalar = release_scalar | (request_valid & request_stream[0]);
  wire       close_vector = release_vector | (request_valid & request_stream[1]);
  reg        marker_stage_valid;
  reg  [1:0] marker_stage_close;
  reg  [1:0] marker_stage_scalar;
  reg  [1:0] marker_stage_vector;
  reg        snoop_stage_valid;
  reg [41:0] snoop_stage_line;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      marker_stage_valid <= 1'b0;
      marker_stage_close <= 2'b00;
      marker_stage_scalar <= 2'd0;
      marker_stage_vector <= 2'd0;
      snoop_stage_valid <= 1'b0;
    end else begin
      marker_stage_valid <= close_scalar | close_vector;
      marker_stage_close <= {close_vector, close_scalar};
      marker_stage_scalar <= {1'b0, release_scalar} + {1'b0, request_valid & request_stream[0]};
      marker_stage_vector <= {1'b0, release_vector} + {1'b0, request_valid & request_stream[1]};
      snoop_stage_valid <= snoop_valid;
    end
  end

  always @(posedge core_clk) begin
    if (snoop_valid) begin
      snoop_stage_line <= snoop_line;
    end
  end

  assign marker_push = marker_stage_valid;
  assign marker_scalar_count = marker_stage_scalar;
  assign marker_vector_count = marker_stage_vector;

  // pick each side's store
  wire         vector_go = vector_valid & !vector_wait;
  wire         scalar_go = scalar_valid & !scalar_wait;
  wire         west_vector = vector_go & !vector_slice[2];
  wire         west_scalar = scalar_go & !scalar_slice[2];
  wire         east_vector = vector_go & vector_slice[2];
  wire         east_scalar = scalar_go & scalar_slice[2];
  wire [255:0] scalar_beat_data = {4{scalar_data}};
  wire [31:0]  scalar_beat_mask = {24'd0, scalar_mask} << {scalar_lane, 3'b000};

  wcb_slot u_west_slot (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .store_valid   (west_vector | west_scalar),
    .store_slice   (west_vector ? vector_slice[1:0] : scalar_slice[1:0]),
    .store_tag     (west_vector ? vector_tag : scalar_tag),
    .store_beat    (west_vector ? vector_beat : scalar_beat),
    .store_data    (west_vector ? vector_data : scalar_beat_data),
    .store_mask    (west_vector ? vector_mask : scalar_beat_mask),
    .store_stream  (west_vector),
    .store_epoch   (west_vector ? vector_epoch : scalar_epoch),
    .store_release (west_vector ? vector_release : scalar_release),
    .store_waited  (west_vector ? !vector_new : !scalar_new),
    .marker_valid  (marker_stage_valid),
    .marker_close  (marker_stage_close),
    .snoop_valid   (snoop_stage_valid),
    .snoop_line    (snoop_stage_line),
    .st_valid      (west_st_valid),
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
    .sn_line       (west_sn_line)
  );

  wcb_slot u_east_slot (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .store_valid   (east_vector | east_scalar),
    .store_slice   (east_vector ? vector_slice[1:0] : scalar_slice[1:0]),
    .store_tag     (east_vector ? vector_tag : scalar_tag),
    .store_beat    (east_vector ? vector_beat : scalar_beat),
    .store_data    (east_vector ? vector_data : scalar_beat_data),
    .store_mask    (east_vector ? vector_mask : scalar_beat_mask),
    .store_stream  (east_vector),
    .store_epoch   (east_vector ? vector_epoch : scalar_epoch),
    .store_release (east_vector ? vector_release : scalar_release),
    .store_waited  (east_vector ? !vector_new : !scalar_new),
    .marker_valid  (marker_stage_valid),
    .marker_close  (marker_stage_close),
    .snoop_valid   (snoop_stage_valid),
    .snoop_line    (snoop_stage_line),
    .st_valid      (east_st_valid),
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
    .sn_line       (east_sn_line)
  );

  // check the side bus wait
  // The checks wait for the first reset edge, since a random start state can break them until then.
  reg reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(vector_go & scalar_go & (vector_slice[2] == scalar_slice[2])))
        else $error("router: two stores for one side bus slot");
      assert (!(vector_valid & !vector_new & vector_wait))
        else $error("router: vector store waits a second cycle");
      assert (!(scalar_valid & !scalar_new & scalar_wait))
        else $error("router: scalar store waits a second cycle");
      assert (!(vector_accept & vector_waiting))
        else $error("router: vector store accepted over a waiting one");
      assert (!(scalar_accept & scalar_waiting))
        else $error("router: scalar store accepted over a waiting one");
    end
  end

endmodule
