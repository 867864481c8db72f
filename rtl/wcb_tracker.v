// Ordering tracker
module wcb_tracker (
  input            core_clk,
  input            rst_n,
  input            release_scalar,
  input  [3:0]     release_scalar_id,
  input            release_vector,
  input  [3:0]     release_vector_id,
  input            request_valid,
  input            request_acquire,
  input  [1:0]     request_stream,
  input  [3:0]     request_id,
  input            marker_push,
  input  [1:0]     marker_scalar_count,
  input  [1:0]     marker_vector_count,
  input  [7:0]     mk_done,
  input  [7:0]     alloc_valid,
  input  [7:0]     alloc_stream,
  input  [23:0]    alloc_epoch,
  input            ack_valid,
  input            ack_stream,
  input  [2:0]     ack_epoch,
  input            ack_release,
  output [2:0]     epoch_scalar,
  output [2:0]     epoch_vector,
  output           epoch_ok_scalar,
  output           epoch_ok_vector,
  output           request_ok,
  output [7:0]     rel_scalar,
  output [7:0]     rel_vector,
  output reg       fnc_done_valid,
  output reg [3:0] fnc_done_id
);

  localparam [1:0] KIND_NONE = 2'd0;
  localparam [1:0] KIND_FENCE = 2'd1;
  localparam [1:0] KIND_RELEASE = 2'd2;
  localparam [1:0] KIND_ACQUIRE = 2'd3;

  // Boundaries that may still be unseen by a ready check: two acceptance edges, each with a
  // release and an ordering request on the stream.
  localparam [2:0] EPOCH_LIMIT = 3'd3;
  localparam [4:0] REQUEST_LIMIT = 5'd14;

  // Epoch slots, eight per stream; slot i = 8 * stream + epoch.
  // A slot is live from the boundary that opens it (or reset, for slot 0) until it retires.
  // The current slot takes new stores. Every older live slot has a boundary, recorded when
  // the boundary is accepted, and is passed once all eight slices have reported its marker.
  // The oldest slot retires once it is passed, all its lines are acknowledged and the slot
  // after it is released.
  reg  [5:0]   current_q;
  reg  [5:0]   oldest_q;
  reg  [5:0]   pass_q;
  reg  [31:0]  kind_q;
  reg  [63:0]  tag_q;
  reg  [15:0]  paired_q;
  reg  [47:0]  partner_q;
  reg  [15:0]  reports_q;
  reg  [63:0]  release_tag_q;
  reg  [143:0] lines_q;
  reg  [15:0]  passed_q;
  reg  [15:0]  drained_q;
  reg  [15:0]  released_q;
  reg  [15:0]  release_done_q;

  // markers on their way through the slices
  reg  [63:0]  marker_fifo_q;
  reg  [3:0]   marker_write_q;
  reg  [3:0]   marker_read_q;
  reg  [4:0]   marker_count_q;
  reg  [39:0]  marker_done_q;

  // completions waiting for the fnc_done port
  reg  [63:0]  done_fifo_q;
  reg  [3:0]   done_write_q;
  reg  [3:0]   done_read_q;
  reg  [4:0]   done_count_q;
  reg  [4:0]   inflight_q;

  // register the slice reports at the centre
  reg  [7:0]   mk_done_q;
  reg  [7:0]   alloc_valid_q;
  reg  [7:0]   alloc_stream_q;
  reg  [23:0]  alloc_epoch_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      mk_done_q <= 8'd0;
      alloc_valid_q <= 8'd0;
    end else begin
      mk_done_q <= mk_done;
      alloc_valid_q <= alloc_valid;
    end
  end

  always @(posedge core_clk) begin
    alloc_stream_q <= alloc_stream;
    alloc_epoch_q <= alloc_epoch;
  end

  // next state
  reg  [5:0]   current_d;
  reg  [5:0]   oldest_d;
  reg  [5:0]   pass_d;
  reg  [31:0]  kind_d;
  reg  [63:0]  tag_d;
  reg  [15:0]  paired_d;
  reg  [47:0]  partner_d;
  reg  [15:0]  reports_d;
  reg  [63:0]  release_tag_d;
  reg  [143:0] lines_d;
  reg  [15:0]  passed_d;
  reg  [15:0]  drained_d;
  reg  [15:0]  released_d;
  reg  [15:0]  release_done_d;
  reg  [63:0]  marker_fifo_d;
  reg  [3:0]   marker_write_d;
  reg  [3:0]   marker_read_d;
  reg  [4:0]   marker_count_d;
  reg  [39:0]  marker_done_d;
  reg  [63:0]  done_fifo_d;
  reg  [3:0]   done_write_d;
  reg  [3:0]   done_read_d;
  reg  [4:0]   done_count_d;
  reg  [4:0]   inflight_d;
  reg          fnc_done_valid_d;
  reg  [3:0]   fnc_done_id_d;

  // working terms
  reg  [15:0]  live;
  reg  [15:0]  bound;
  reg  [15:0]  live_d;
  reg  [15:0]  satisfied;
  reg  [15:0]  advance;
  reg  [15:0]  done_event;
  reg  [1:0]   retire;
  reg  [1:0]   opens_release;
  reg  [1:0]   opens_request;
  reg  [1:0]   epoch_ok;
  reg  [1:0]   stream_done;
  reg  [7:0]   stream_done_id;
  reg  [63:0]  added;
  reg  [15:0]  removed;
  reg  [2:0]   slot_current;
  reg  [2:0]   slot_oldest;
  reg  [2:0]   slot_pass;
  reg  [2:0]   span;
  reg  [2:0]   span_d;
  reg  [2:0]   distance;
  reg  [2:0]   slot;
  reg  [3:0]   index;
  reg  [3:0]   other;
  reg  [3:0]   previous;
  reg  [3:0]   following;
  reg          marker_pop;
  reg  [3:0]   marker_head;
  reg  [1:0]   pass_count;
  reg          done_pop;
  reg  [1:0]   done_pushes;
  reg  [3:0]   done_slot;
  integer      s;
  integer      e;
  integer      k;

  // The checks take loop indices of their own, so that Yosys sees one driver of each.
  integer      i;
  integer      j;

  // Every slot and queue word is written at a constant index, under a compare. Yosys reads a
  // write at a variable index as a shift by a negative amount, which Verilator simulates wrongly.
  always @(*) begin
    current_d = current_q;
    oldest_d = oldest_q;
    pass_d = pass_q;
    kind_d = kind_q;
    tag_d = tag_q;
    paired_d = paired_q;
    partner_d = partner_q;
    reports_d = reports_q;
    release_tag_d = release_tag_q;
    lines_d = lines_q;
    passed_d = passed_q;
    drained_d = drained_q;
    released_d = released_q;
    release_done_d = release_done_q;
    marker_fifo_d = marker_fifo_q;
    marker_write_d = marker_write_q;
    marker_read_d = marker_read_q;
    marker_count_d = marker_count_q;
    marker_done_d = marker_done_q;
    done_fifo_d = done_fifo_q;
    done_write_d = done_write_q;
    done_read_d = done_read_q;
    done_count_d = done_count_q;
    inflight_d = inflight_q;
    fnc_done_valid_d = 1'b0;
    fnc_done_id_d = fnc_done_id;
    stream_done = 2'b00;
    stream_done_id = 8'd0;

    // find the live slots
    for (s = 0; s < 2; s = s + 1) begin
      slot_current = current_q[3*s +: 3];
      slot_oldest = oldest_q[3*s +: 3];
      span = slot_current - slot_oldest;
      for (e = 0; e < 8; e = e + 1) begin
        distance = e[2:0] - slot_oldest;
        live[8*s+e] = distance <= span;
        bound[8*s+e] = distance < span;
      end
    end

    // evaluate each boundary
    // A request on both streams also waits until its slot on the other stream is released.
    // It then completes on both streams at the same edge, and no later request on either
    // stream can complete ahead of it through an empty epoch.
    for (s = 0; s < 2; s = s + 1) begin
      for (e = 0; e < 8; e = e + 1) begin
        index = {s[0], e[2:0]};
        other = {s[0] ^ 1'b1, partner_q[3*index +: 3]};
        case (kind_q[2*index +: 2])
          KIND_FENCE:
            satisfied[index] = drained_q[index]
                             & (!paired_q[index] | (drained_q[other] & released_q[other]));
          KIND_RELEASE:
            satisfied[index] = drained_q[index];
          KIND_ACQUIRE:
            satisfied[index] = passed_q[index] & release_done_q[tag_q[4*index +: 4]]
                             & (!paired_q[index] | (passed_q[other] & released_q[other]));
          default:
            satisfied[index] = 1'b0;
        endcase
        following = {s[0], e[2:0] + 3'd1};
        advance[index] = bound[index] & released_q[index] & satisfied[index] & !released_q[following];
        done_event[index] = advance[index] & reports_q[index] & (kind_q[2*index +: 2] != KIND_RELEASE);
      end
    end

    // retire the oldest slot
    for (s = 0; s < 2; s = s + 1) begin
      slot_oldest = oldest_q[3*s +: 3];
      index = {s[0], slot_oldest};
      following = {s[0], slot_oldest + 3'd1};
      retire[s] = bound[index] & drained_q[index] & released_q[following];
      oldest_d[3*s +: 3] = slot_oldest + {2'b00, retire[s]};
    end

    // open epochs for this edge's boundaries, a release ahead of a request
    opens_release[0] = release_scalar;
    opens_release[1] = release_vector;
    opens_request[0] = request_valid & request_stream[0];
    opens_request[1] = request_valid & request_stream[1];
    for (s = 0; s < 2; s = s + 1) begin
      slot_current = current_q[3*s +: 3];
      slot = slot_current + {2'b00, opens_release[s]};
      for (e = 0; e < 8; e = e + 1) begin
        if (opens_release[s] & (e[2:0] == slot_current)) begin
          kind_d[2*(8*s+e) +: 2] = KIND_RELEASE;
        end
        if (opens_release[s] & (e[2:0] == slot_current + 3'd1)) begin
          release_tag_d[4*(8*s+e) +: 4] = s[0] ? release_vector_id : release_scalar_id;
        end
        if (opens_request[s] & (e[2:0] == slot)) begin
          kind_d[2*(8*s+e) +: 2] = request_acquire ? KIND_ACQUIRE : KIND_FENCE;
          tag_d[4*(8*s+e) +: 4] = request_id;
          paired_d[8*s+e] = &request_stream;
          partner_d[3*(8*s+e) +: 3] = s[0] ? (current_q[2:0] + {2'b00, opens_release[0]})
                                           : (current_q[5:3] + {2'b00, opens_release[1]});
          reports_d[8*s+e] = !(&request_stream) | (s == 0);
        end
      end
      current_d[3*s +: 3] = slot_current + {2'b00, opens_release[s]} + {2'b00, opens_request[s]};
      epoch_ok[s] = (current_d[3*s +: 3] - oldest_q[3*s +: 3]) <= EPOCH_LIMIT;
    end

    // find the live slots after this edge
    for (s = 0; s < 2; s = s + 1) begin
      slot_current = current_d[3*s +: 3];
      slot_oldest = oldest_d[3*s +: 3];
      span_d = slot_current - slot_oldest;
      for (e = 0; e < 8; e = e + 1) begin
        distance = e[2:0] - slot_oldest;
        live_d[8*s+e] = distance <= span_d;
      end
    end

    // pop a marker that every slice has reported
    marker_pop = (marker_count_q != 5'd0);
    for (k = 0; k < 8; k = k + 1) begin
      marker_pop = marker_pop & (marker_done_q[5*k +: 5] != 5'd0);
    end
    marker_head = marker_fifo_q[4*marker_read_q +: 4];
    for (k = 0; k < 8; k = k + 1) begin
      marker_done_d[5*k +: 5] = marker_done_q[5*k +: 5] + {4'd0, mk_done_q[k]} - {4'd0, marker_pop};
    end
    for (k = 0; k < 16; k = k + 1) begin
      if (marker_push & (marker_write_q == k[3:0])) begin
        marker_fifo_d[4*k +: 4] = {marker_vector_count, marker_scalar_count};
      end
    end
    if (marker_push) begin
      marker_write_d = marker_write_q + 4'd1;
    end
    if (marker_pop) begin
      marker_read_d = marker_read_q + 4'd1;
    end
    marker_count_d = marker_count_q + {4'd0, marker_push} - {4'd0, marker_pop};

    // mark the popped marker's boundaries passed
    for (s = 0; s < 2; s = s + 1) begin
      slot_pass = pass_q[3*s +: 3];
      pass_count = marker_pop ? marker_head[2*s +: 2] : 2'd0;
      for (e = 0; e < 8; e = e + 1) begin
        if ((pass_count != 2'd0) & (e[2:0] == slot_pass)) begin
          passed_d[8*s+e] = 1'b1;
        end
        if ((pass_count == 2'd2) & (e[2:0] == slot_pass + 3'd1)) begin
          passed_d[8*s+e] = 1'b1;
        end
      end
      pass_d[3*s +: 3] = slot_pass + {1'b0, pass_count};
    end

    // count lines per slot
    for (s = 0; s < 16; s = s + 1) begin
      added[4*s +: 4] = 4'd0;
      removed[s] = ack_valid & ({ack_stream, ack_epoch} == s[3:0]);
      for (k = 0; k < 8; k = k + 1) begin
        added[4*s +: 4] = added[4*s +: 4]
                        + {3'd0, alloc_valid_q[k] & ({alloc_stream_q[k], alloc_epoch_q[3*k +: 3]} == s[3:0])};
      end
      lines_d[9*s +: 9] = lines_q[9*s +: 9] + {5'd0, added[4*s +: 4]} - {8'd0, removed[s]};
    end

    // follow drains and releases along each ring
    for (s = 0; s < 2; s = s + 1) begin
      slot_oldest = oldest_q[3*s +: 3];
      for (e = 0; e < 8; e = e + 1) begin
        index = {s[0], e[2:0]};
        previous = {s[0], e[2:0] - 3'd1};
        drained_d[index] = bound[index] & passed_q[index] & (lines_q[9*index +: 9] == 9'd0)
                         & ((e[2:0] == slot_oldest) | drained_q[previous]);
        released_d[index] = released_q[index] | (e[2:0] == oldest_d[3*s +: 3]) | advance[previous];
      end
    end

    // report completed requests
    for (s = 0; s < 2; s = s + 1) begin
      for (e = 0; e < 8; e = e + 1) begin
        index = {s[0], e[2:0]};
        if (done_event[index]) begin
          stream_done[s] = 1'b1;
          stream_done_id[4*s +: 4] = tag_q[4*index +: 4];
        end
        for (k = 0; k < 16; k = k + 1) begin
          if (done_event[index] & (kind_q[2*index +: 2] == KIND_ACQUIRE) & (tag_q[4*index +: 4] == k[3:0])) begin
            release_done_d[k] = 1'b0;
          end
        end
      end
    end

    // track release lines
    for (k = 0; k < 16; k = k + 1) begin
      if (release_scalar & (release_scalar_id == k[3:0])) begin
        release_done_d[k] = 1'b0;
      end
      if (release_vector & (release_vector_id == k[3:0])) begin
        release_done_d[k] = 1'b0;
      end
      if (ack_valid & ack_release & (release_tag_q[4*{ack_stream, ack_epoch} +: 4] == k[3:0])) begin
        release_done_d[k] = 1'b1;
      end
    end

    // clear slots that are not live
    for (s = 0; s < 16; s = s + 1) begin
      if (!live_d[s]) begin
        kind_d[2*s +: 2] = KIND_NONE;
        paired_d[s] = 1'b0;
        reports_d[s] = 1'b0;
        lines_d[9*s +: 9] = 9'd0;
        passed_d[s] = 1'b0;
        drained_d[s] = 1'b0;
        released_d[s] = 1'b0;
      end
    end

    // queue completions, at most three per edge
    done_slot = done_write_q;
    done_pushes = 2'd0;
    if (stream_done[0]) begin
      for (k = 0; k < 16; k = k + 1) begin
        if (done_slot == k[3:0]) begin
          done_fifo_d[4*k +: 4] = stream_done_id[3:0];
        end
      end
      done_slot = done_slot + 4'd1;
      done_pushes = done_pushes + 2'd1;
    end
    if (stream_done[1]) begin
      for (k = 0; k < 16; k = k + 1) begin
        if (done_slot == k[3:0]) begin
          done_fifo_d[4*k +: 4] = stream_done_id[7:4];
        end
      end
      done_slot = done_slot + 4'd1;
      done_pushes = done_pushes + 2'd1;
    end
    if (request_valid & (request_stream == 2'b00)) begin
      for (k = 0; k < 16; k = k + 1) begin
        if (done_slot == k[3:0]) begin
          done_fifo_d[4*k +: 4] = request_id;
        end
      end
      done_slot = done_slot + 4'd1;
      done_pushes = done_pushes + 2'd1;
    end
    done_write_d = done_slot;
    done_pop = (done_count_q != 5'd0);
    if (done_pop) begin
      fnc_done_valid_d = 1'b1;
      fnc_done_id_d = done_fifo_q[4*done_read_q +: 4];
      done_read_d = done_read_q + 4'd1;
    end
    done_count_d = done_count_q + {3'd0, done_pushes} - {4'd0, done_pop};
    inflight_d = inflight_q + {4'd0, request_valid} - {4'd0, done_pop};
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      current_q <= 6'd0;
      oldest_q <= 6'd0;
      pass_q <= 6'd0;
      kind_q <= 32'd0;
      paired_q <= 16'd0;
      reports_q <= 16'd0;
      lines_q <= 144'd0;
      passed_q <= 16'd0;
      drained_q <= 16'd0;
      released_q <= 16'h0101;
      release_done_q <= 16'd0;
      marker_write_q <= 4'd0;
      marker_read_q <= 4'd0;
      marker_count_q <= 5'd0;
      marker_done_q <= 40'd0;
      done_write_q <= 4'd0;
      done_read_q <= 4'd0;
      done_count_q <= 5'd0;
      inflight_q <= 5'd0;
      fnc_done_valid <= 1'b0;
      fnc_done_id <= 4'd0;
    end else begin
      current_q <= current_d;
      oldest_q <= oldest_d;
      pass_q <= pass_d;
      kind_q <= kind_d;
      paired_q <= paired_d;
      reports_q <= reports_d;
      lines_q <= lines_d;
      passed_q <= passed_d;
      drained_q <= drained_d;
      released_q <= released_d;
      release_done_q <= release_done_d;
      marker_write_q <= marker_write_d;
      marker_read_q <= marker_read_d;
      marker_count_q <= marker_count_d;
      marker_done_q <= marker_done_d;
      done_write_q <= done_write_d;
      done_read_q <= done_read_d;
      done_count_q <= done_count_d;
      inflight_q <= inflight_d;
      fnc_done_valid <= fnc_done_valid_d;
      fnc_done_id <= fnc_done_id_d;
    end
  end

  // hold ids and queue words without reset
  always @(posedge core_clk) begin
    tag_q <= tag_d;
    partner_q <= partner_d;
    release_tag_q <= release_tag_d;
    marker_fifo_q <= marker_fifo_d;
    done_fifo_q <= done_fifo_d;
  end

  assign epoch_scalar = current_q[2:0];
  assign epoch_vector = current_q[5:3];
  assign epoch_ok_scalar = epoch_ok[0];
  assign epoch_ok_vector = epoch_ok[1];
  assign request_ok = inflight_d <= REQUEST_LIMIT;

  // Released slots go to every slice from these registers. A retiring slot is cleared at the
  // edge it retires, and the ready checks count it free only after that edge, so the first
  // store of a reused slot is accepted at least one edge later and opens its line in a slice
  // at least four edges after the clear, while the slice has seen the cleared bit after one.
  assign rel_scalar = released_q[7:0];
  assign rel_vector = released_q[15:8];

  // check the slot rings
  // The checks wait for the first reset edge, since a random start state can break them until then.
  reg reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      for (i = 0; i < 8; i = i + 1) begin
        if (alloc_valid_q[i]) begin
          assert (live[{alloc_stream_q[i], alloc_epoch_q[3*i +: 3]}])
            else $error("tracker: slice %0d reports a line of an epoch slot that is not live", i);
          assert (!passed_q[{alloc_stream_q[i], alloc_epoch_q[3*i +: 3]}])
            else $error("tracker: slice %0d reports a line after its epoch's marker", i);
        end
      end
      if (ack_valid) begin
        assert (lines_q[9*{ack_stream, ack_epoch} +: 9] != 9'd0)
          else $error("tracker: acknowledge for an epoch slot with no line");
      end
      for (j = 0; j < 2; j = j + 1) begin
        assert ((current_d[3*j +: 3] - oldest_q[3*j +: 3]) >= (current_q[3*j +: 3] - oldest_q[3*j +: 3]))
          else $error("tracker: epoch ring of stream %0d overflows", j);
      end
      assert (done_count_q + {3'd0, done_pushes} <= 5'd16)
        else $error("tracker: completion queue overflows");
      assert (marker_count_q != 5'd16 || !marker_push)
        else $error("tracker: marker queue overflows");
    end
  end

endmodule
