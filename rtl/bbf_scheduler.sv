// Carrier frame scheduler: dwell plan walk, beam ownership, commit, stop and abort.
module bbf_scheduler #(
  parameter int NUM_BEAMS = 12
) (
  input  logic       clk,
  input  logic       rst_n,

  // CONFIGURATION
  output logic [4:0] dw_index,
  input  logic [4:0] dw_beam,
  input  logic [7:0] dw_frames,
  input  logic [5:0] plan_length,
  output logic       plan_wrap,
  output logic [4:0] mc_beam,
  input  logic [4:0] mc_modcod,
  input  logic       mc_short,

  // OWNERSHIP
  output logic       own_valid,
  output logic [4:0] own_beam,
  input  logic       other_valid,
  input  logic [4:0] other_beam,
  input  logic       acquire_slot,

  // CARRIER HANDSHAKE
  output logic [1:0] staged_count,
  input  logic [1:0] accepted_count,
  input  logic       stop_req,
  output logic       stopped,
  input  logic       abort,
  output logic       idle_stopped,
  output logic       producing,

  // FRAME CONTROL
  output logic [4:0] frame_beam,
  output logic [4:0] frame_modcod,
  output logic       frame_short,
  output logic       header_load,
  output logic       frame_start,
  output logic       frame_owned,
  output logic       committed,
  output logic       encap_clear,
  output logic       packer_clear,
  output logic       packer_drop,
  output logic       wb_valid,
  input  logic       frame_done,
  input  logic       frees_idle,
  input  logic       packer_empty,
  input  logic       reader_idle,
  input  logic       entry_written,
  input  logic       entry_eop
);

  typedef enum logic [3:0] {
    IDLE,
    WRAP,
    PLAN,
    ACQUIRE,
    LOAD,
    RUN,
    WRITE_BACK,
    STOPPED,
    ABORT_WAIT
  } state_t;

  localparam logic [4:0] LAST_BEAM = 5'(NUM_BEAMS - 1);
  localparam logic [3:0] STAGE_LAST = 4'(bbf_pkg::STAGE_MIN_ENTRIES - 1);

  state_t     state;
  logic       started;
  logic [7:0] frame_count;
  logic [7:0] entry_frames;
  logic [1:0] stop_count;
  logic       dropping;
  logic       frame_staged;
  logic [3:0] entry_count;
  logic [1:0] staged_binary;

  logic       stop_confirmed;
  logic       entry_finished;
  logic       index_at_end;
  logic [4:0] index_next;
  logic [1:0] accepted_binary;
  logic       stage_now;
  logic [1:0] staged_next;
  logic       discard;
  logic       beam_valid;
  logic       beam_taken;

  // STOP FILTER
  // The stop is acted on only after three cycles, so an accept synchronized one cycle later still commits.
  assign stop_confirmed = (stop_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stop_count <= 2'd0;
    else if (!stop_req)
      stop_count <= 2'd0;
    else if (!stop_confirmed)
      stop_count <= stop_count + 2'd1;
  end

  // PLAN WALK
  assign entry_finished = (frame_count == entry_frames);
  assign index_at_end = ({1'b0, dw_index} + 6'd1) >= plan_length;
  assign index_next = index_at_end ? 5'd0 : (dw_index + 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      dw_index <= 5'd0;
      frame_count <= 8'd0;
      plan_wrap <= 1'b0;
    end else begin
      plan_wrap <= 1'b0;
      if (state == IDLE && !abort && !stop_confirmed && packer_empty) begin
        started <= 1'b1;
        if (!started) begin
          dw_index <= 5'd0;
          frame_count <= 8'd1;
          plan_wrap <= 1'b1;
        end else if (entry_finished) begin
          dw_index <= index_next;
          frame_count <= 8'd1;
          plan_wrap <= index_at_end;
        end else begin
          frame_count <= frame_count + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_beam <= 5'd0;
    else if (state == PLAN)
      frame_beam <= dw_beam;
  end

  always_ff @(posedge clk) begin
    if (state == PLAN)
      entry_frames <= dw_frames;
    if (state == ACQUIRE) begin
      frame_modcod <= beam_valid ? mc_modcod : 5'd4;
      frame_short <= beam_valid ? mc_short : 1'b1;
    end
  end

  assign mc_beam = frame_beam;

  // OWNERSHIP
  // A and B see each other's registered owner and acquire on alternate cycles, so they never take one beam together.
  assign beam_valid = (frame_beam <= LAST_BEAM);
  assign beam_taken = other_valid && (other_beam == frame_beam);

  // COMMIT
  assign accepted_binary = {accepted_count[1], accepted_count[1] ^ accepted_count[0]};
  assign stage_now = (state == RUN) && !frame_staged && entry_written && !packer_drop
                  && ((entry_count == STAGE_LAST) || entry_eop);
  assign staged_next = staged_binary + 2'd1;
  assign discard = (state == RUN) && !committed && (abort || stop_confirmed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_binary <= 2'd0;
      staged_count <= 2'd0;
      frame_staged <= 1'b0;
      committed <= 1'b0;
      entry_count <= 4'd0;
    end else begin
      if (abort) begin
        staged_binary <= 2'd0;
        staged_count <= 2'd0;
      end else if (stage_now) begin
        staged_binary <= staged_next;
        staged_count <= {staged_next[1], staged_next[1] ^ staged_next[0]};
      end

      if (frame_start) begin
        entry_count <= 4'd0;
      end else if (entry_written && (entry_count != 4'hF)) begin
        entry_count <= entry_count + 4'd1;
      end

      if (frame_start || discard || (state == WRITE_BACK)) begin
        frame_staged <= 1'b0;
        committed <= 1'b0;
      end else begin
        if (stage_now)
          frame_staged <= 1'b1;
        if (frame_staged && !abort && (accepted_binary == staged_binary))
          committed <= 1'b1;
      end
    end
  end

  // FRAME SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      own_valid <= 1'b0;
      frame_owned <= 1'b0;
      own_beam <= 5'd0;
      dropping <= 1'b0;
      stopped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (abort)
            state <= ABORT_WAIT;
          else if (stop_confirmed)
            state <= STOPPED;
          else if (packer_empty)
            state <= WRAP;
        end

        WRAP: begin
          state <= PLAN;
        end

        PLAN: begin
          state <= ACQUIRE;
        end

        ACQUIRE: begin
          if (!beam_valid) begin
            frame_owned <= 1'b0;
            state <= LOAD;
          end else if (acquire_slot) begin
            frame_owned <= !beam_taken;
            own_valid <= !beam_taken;
            own_beam <= frame_beam;
            state <= LOAD;
          end
        end

        LOAD: begin
          state <= RUN;
        end

        RUN: begin
          if (discard) begin
            own_valid <= 1'b0;
            state <= state_t'(abort ? ABORT_WAIT : STOPPED);
          end else begin
            if (abort)
              dropping <= 1'b1;
            if (frame_done && committed && frees_idle)
              state <= WRITE_BACK;
          end
        end

        WRITE_BACK: begin
          own_valid <= 1'b0;
          state <= state_t'((dropping || abort) ? ABORT_WAIT : IDLE);
        end

        STOPPED: begin
          stopped <= 1'b1;
          if (abort) begin
            stopped <= 1'b0;
            state <= ABORT_WAIT;
          end
        end

        ABORT_WAIT: begin
          if (!abort) begin
            dropping <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FRAME CONTROL OUTPUTS
  assign header_load = (state == LOAD);
  assign frame_start = (state == LOAD);
  assign encap_clear = discard || (state == WRITE_BACK) || (state == ABORT_WAIT);
  assign packer_clear = discard || (state == ABORT_WAIT);
  assign packer_drop = dropping || abort;
  assign wb_valid = (state == WRITE_BACK) && frame_owned;

  // COMMITTED FRAME IN PRODUCTION
  // A copy of committed, which holds through the drop of a cut frame up to its
  // write-back. It crosses to the carrier side, so it is a flop of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      producing <= 1'b0;
    else
      producing <= committed;
  end

  // CLOCK STOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle_stopped <= 1'b0;
    else
      idle_stopped <= (state == STOPPED) && !abort && reader_idle && packer_empty && frees_idle;
  end

endmodule
