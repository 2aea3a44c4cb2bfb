module vaf_l2_model (
  input  logic         clk,
  input  logic         link_reset,
  input  logic         checking,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [6:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [6:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  import vaf_ref_model::*;

  typedef struct {
    bit [6:0] id;
    bit [39:0] address;
    longint unsigned ready_cycle;
    int beats_sent;
    longint unsigned first_beat_cycle;
  } read_t;

  read_t reads[$];
  bit id_busy [128];
  bit presenting = 0;
  bit [6:0] presented_id = 0;
  int presented_beat = 0;
  bit waiting_request = 0;
  logic [57:0] waiting_payload = 0;

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = 0;
    axi_rid = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    for (int i = 0; i < 128; i++) begin
      id_busy[i] = 0;
    end
  end

  function automatic int find_read(bit [6:0] id);
    foreach (reads[i]) begin
      if (reads[i].id == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit beat_ready(int i, int beat);
    if (beat == 0) begin
      return reads[i].beats_sent == 0 && reads[i].ready_cycle <= cycle + 1;
    end
    return reads[i].beats_sent == 1 && reads[i].first_beat_cycle < cycle + 1;
  endfunction

  // picks the beat to present on the next edge
  function automatic void choose_beat();
    int candidates[$];
    int beats[$];
    int pick;
    if (reads.size() == 0 || $urandom_range(99) < l2_gap_percent) begin
      return;
    end
    case (l2_order)
      0: begin
        if (beat_ready(0, 0)) begin
          candidates.push_back(0);
          beats.push_back(0);
        end else if (beat_ready(0, 1)) begin
          candidates.push_back(0);
          beats.push_back(1);
        end
      end
      1: begin
        foreach (reads[i]) begin
          if (reads[i].beats_sent == 1) begin
            if (beat_ready(i, 1)) begin
              candidates.push_back(i);
              beats.push_back(1);
            end
            break;
          end
        end
        if (candidates.size() == 0) begin
          foreach (reads[i]) begin
            if (reads[i].beats_sent == 1) begin
              return;
            end
            if (beat_ready(i, 0)) begin
              candidates.push_back(i);
              beats.push_back(0);
            end
          end
        end
      end
      default: begin
        foreach (reads[i]) begin
          if (beat_ready(i, 0)) begin
            candidates.push_back(i);
            beats.push_back(0);
          end else if (beat_ready(i, 1)) begin
            candidates.push_back(i);
            beats.push_back(1);
          end
        end
      end
    endcase
    if (candidates.size() == 0) begin
      return;
    end
    pick = $urandom_range(candidates.size() - 1);
    presenting = 1;
    presented_id = reads[candidates[pick]].id;
    presented_beat = beats[pick];
  endfunction

  always @(posedge clk) begin
    int i;
    int latency;
    bit [33:0] line;
    bit error_beat;
    read_t read;
    if (link_reset) begin
      reads.delete();
      for (int n = 0; n < 128; n++) begin
        id_busy[n] = 0;
      end
      presenting = 0;
      waiting_request = 0;
      l2_outstanding = 0;
      axi_rvalid <= 0;
      axi_arready <= 0;
    end else begin
      // read data transfer
      if (presenting && axi_rready === 1'b1) begin
        i = find_read(presented_id);
        line = reads[i].address[39:6];
        if (model::line_error(line) && model::line_error_beats(line)[presented_beat]) begin
          error_beat_lines.push_back(reads[i].address);
        end
        if (trace) begin
          $display("cycle %0d data id %0d beat %0d", cycle, presented_id, presented_beat);
        end
        reads[i].beats_sent++;
        if (presented_beat == 0) begin
          reads[i].first_beat_cycle = cycle;
        end else begin
          if (model::line_error(line)) begin
            error_completed_lines.push_back(reads[i].address);
          end
          id_busy[reads[i].id] = 0;
          reads.delete(i);
          l2_outstanding--;
        end
        presenting = 0;
        last_progress = cycle;
      end

      // address transfer
      if (checking) begin
        if ($isunknown(axi_arvalid)) begin
          fail("axi_arvalid is unknown");
        end
        if (waiting_request && (axi_arvalid !== 1'b1 || {axi_araddr, axi_arid, axi_arlen, axi_arsize} !== waiting_payload)) begin
          fail("AR request dropped or changed before its transfer");
        end
        if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
          if ($isunknown({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst})) begin
            fail("AR request payload is unknown");
          end else begin
            if (axi_arlen != 8'd1 || axi_arsize != 3'd5 || axi_arburst != 2'd1) begin
              fail($sformatf("AR request with ARLEN %0d ARSIZE %0d ARBURST %0d", axi_arlen, axi_arsize, axi_arburst));
            end
            if (axi_araddr[5:0] != 0) begin
              fail($sformatf("AR address %h is not 64-byte aligned", axi_araddr));
            end
            if (id_busy[axi_arid]) begin
              fail($sformatf("ARID %0d reused while its read is outstanding", axi_arid));
            end
            latency = l2_latency_min + $urandom_range(l2_latency_max - l2_latency_min);
            read.id = axi_arid;
            read.address = {axi_araddr[39:6], 6'd0};
            read.ready_cycle = cycle + longint'(latency);
            read.beats_sent = 0;
            read.first_beat_cycle = 0;
            reads.push_back(read);
            if (trace) begin
              $display("cycle %0d read id %0d address %h", cycle, axi_arid, axi_araddr);
            end
            id_busy[axi_arid] = 1;
            l2_outstanding++;
            l2_reads++;
            last_progress = cycle;
          end
        end
        waiting_request = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
        waiting_payload = {axi_araddr, axi_arid, axi_arlen, axi_arsize};
      end

      axi_arready <= cycle >= l2_arready_hold_until && l2_reads < l2_read_limit && $urandom_range(99) < l2_arready_percent;

      // next read data beat
      if (!presenting) begin
        choose_beat();
      end
      if (presenting) begin
        i = find_read(presented_id);
        line = reads[i].address[39:6];
        error_beat = model::line_error(line) && model::line_error_beats(line)[presented_beat];
        axi_rvalid <= 1;
        axi_rid <= presented_id;
        axi_rlast <= presented_beat == 1;
        axi_rresp <= error_beat ? model::line_error_response(line) : {1'b0, error_one_in != 0 && line[1]};
        if (error_beat) begin
          axi_rdata <= {4{model::mix64({30'd0, line} ^ 64'hDEAD)}};
        end else begin
          axi_rdata <= 256'(model::line_data(line) >> (256 * presented_beat));
        end
      end else begin
        axi_rvalid <= 0;
        axi_rid <= 7'($urandom);
        axi_rlast <= 1'($urandom);
        axi_rresp <= 2'($urandom);
        axi_rdata <= {8{$urandom}};
      end
    end
  end

endmodule
