// L2 write port model
module wcb_l2
  import wcb_tb_pkg::*;
(
  input              core_clk,
  input              core_rst_n,
  input              l2w_valid,
  output logic       l2w_ready,
  input      [47:6]  l2w_addr,
  input              l2w_last,
  input      [255:0] l2w_data,
  input      [31:0]  l2w_mask,
  input      [5:0]   l2w_id,
  output logic       l2b_valid,
  output logic [5:0] l2b_id
);

  // acknowledges waiting for their time
  bit [5:0] due_id[$];
  longint due_time[$];
  bit [5:0] late_id[$];
  bit awaiting[64];

  bit half;
  line_t half_line;
  bit [255:0] half_data;
  bit [31:0] half_mask;
  int stall_left;

  initial begin
    l2w_ready = 1'b0;
    l2b_valid = 1'b0;
    l2b_id = 6'h0;
    half = 0;
    stall_left = 0;
    l2_late_sent = 0;
    l2_spurious_sent = 0;
    for (int i = 0; i < 64; i++)
      awaiting[i] = 0;
  end

  // take beats; L2 applies a line once both beats are in
  always @(posedge core_clk) begin
    if (core_rst_n && l2w_valid && l2w_ready) begin
      if (!half) begin
        half = 1;
        half_line = l2w_addr;
        half_data = l2w_data;
        half_mask = l2w_mask;
      end else begin
        half = 0;
        l2_image.write(half_line, {l2w_mask, half_mask}, {l2w_data, half_data});
        awaiting[l2w_id] = 1;
        due_id.push_back(l2w_id);
        due_time.push_back(cycle + rnd_range(l2_ack_min, l2_ack_max));
      end
    end
  end

  // reset with the core: a cut line is dropped, and its pending acknowledges are kept only for a late-ack test
  always @(negedge core_rst_n) begin
    l2w_ready = 1'b0;
    l2b_valid = 1'b0;
    half = 0;
    if (l2_keep_late)
      foreach (due_id[i])
        late_id.push_back(due_id[i]);
    due_id.delete();
    due_time.delete();
    for (int i = 0; i < 64; i++)
      awaiting[i] = 0;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      l2w_ready = 1'b0;
      l2b_valid = 1'b0;
    end else begin
      // ready pattern: random drops and long stalls
      if (stall_left > 0) begin
        stall_left--;
        l2w_ready = 1'b0;
      end else if (l2_stall_percent > 0 && l2_stall_max > 0 && (rnd() % 1000) < l2_stall_percent) begin
        stall_left = rnd_range(1, l2_stall_max);
        l2w_ready = 1'b0;
      end else begin
        l2w_ready = chance(l2_ready_percent);
      end

      // one acknowledge per cycle, in random order among those due
      l2b_valid = 1'b0;
      begin
        int ready_count;
        int pick;
        ready_count = 0;
        foreach (due_time[i])
          if (due_time[i] <= cycle)
            ready_count++;
        if (ready_count > 0) begin
          pick = rnd_range(0, ready_count - 1);
          foreach (due_time[i])
            if (due_time[i] <= cycle) begin
              if (pick == 0) begin
                l2b_valid = 1'b1;
                l2b_id = due_id[i];
                awaiting[due_id[i]] = 0;
                due_id.delete(i);
                due_time.delete(i);
                break;
              end
              pick--;
            end
        end
      end

      // late acknowledges of lines cut by a core reset, for ids that no new line holds
      if (!l2b_valid && l2_send_late && ref_ports_up && late_id.size() > 0) begin
        bit [5:0] id;
        id = late_id.pop_front();
        if (!awaiting[id] && !(l2w_valid && l2w_id == id) && !(half && l2w_id == id)) begin
          l2b_valid = 1'b1;
          l2b_id = id;
          l2_late_sent++;
        end
      end

      // acknowledges for ids that no line awaits
      if (!l2b_valid && ref_ports_up && l2_spurious_percent > 0 && chance(l2_spurious_percent)) begin
        bit [5:0] id;
        id = 6'(rnd());
        if (!awaiting[id] && !(l2w_valid && l2w_id == id) && !half) begin
          l2b_valid = 1'b1;
          l2b_id = id;
          l2_spurious_sent++;
        end
      end
    end
  end

endmodule
