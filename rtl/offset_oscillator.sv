// Offset oscillator

module offset_oscillator (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        s_valid,
  input  logic [11:0] s_i,
  input  logic [11:0] s_q,
  input  logic [15:0] s_time,
  input  logic        s_new_run,
  input  logic [31:0] s_gap,
  input  logic        s_first,
  input  logic [31:0] freq,
  output logic        r_valid,
  output logic [15:0] r_i,
  output logic [15:0] r_q,
  output logic [15:0] r_time,
  output logic        r_new_run
);

  localparam logic [2:0] LAST_STEP = 3'd5;

  logic        stage_valid;
  logic        stage_first;
  logic [15:0] stage_delta;
  logic [31:0] stage_ticks;
  logic [11:0] stage_i;
  logic [11:0] stage_q;
  logic [15:0] stage_time;
  logic        stage_new_run;
  logic [15:0] previous_time;

  logic [31:0] extended_time;
  logic [31:0] next_time;
  logic [31:0] elapsed;
  logic [11:0] held_i;
  logic [11:0] held_q;
  logic [15:0] held_time;
  logic        held_new_run;
  logic [31:0] held_freq;

  logic        multiply_busy;
  logic [2:0]  multiply_step;
  logic        multiply_done;
  logic [5:0]  chunk;
  logic [5:0]  next_chunk;
  logic [31:0] chunk_product;
  logic [31:0] phase;

  logic [17:0] sample_x;
  logic [17:0] sample_y;
  logic [17:0] quadrant_x;
  logic [17:0] quadrant_y;
  logic        engine_select;
  logic [1:0]  engine_start;
  logic [1:0]  engine_done;
  logic [17:0] engine_x [2];
  logic [17:0] engine_y [2];
  logic [16:0] engine_tag [2];

  // Time difference less the ticks since the previous sample
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_delta <= '0;
      stage_ticks <= '0;
      stage_i <= '0;
      stage_q <= '0;
      stage_time <= '0;
      stage_new_run <= 1'b0;
      previous_time <= '0;
    end else begin
      stage_valid <= s_valid;
      if (s_valid) begin
        stage_first <= s_first;
        stage_delta <= s_time - previous_time - s_gap[15:0];
        stage_ticks <= s_gap;
        stage_i <= s_i;
        stage_q <= s_q;
        stage_time <= s_time;
        stage_new_run <= s_new_run;
        previous_time <= s_time;
      end
    end
  end

  // Extended time
  assign elapsed = stage_ticks + {{16{stage_delta[15]}}, stage_delta};
  assign next_time = stage_first ? {16'd0, stage_time} : extended_time + elapsed;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      extended_time <= '0;
      held_i <= '0;
      held_q <= '0;
      held_time <= '0;
      held_new_run <= 1'b0;
      held_freq <= '0;
    end else if (stage_valid) begin
      extended_time <= next_time;
      held_i <= stage_i;
      held_q <= stage_q;
      held_time <= stage_time;
      held_new_run <= stage_new_run;
      held_freq <= freq;
    end
  end

  // Phase as FREQ times E, six bits of E per cycle from the top
  // The chunk for the next step is selected a cycle ahead and registered,
  // to keep the step multiplexer off the path through the multiplier.
  always_comb begin
    case (multiply_step)
      3'd0:    next_chunk = extended_time[29:24];
      3'd1:    next_chunk = extended_time[23:18];
      3'd2:    next_chunk = extended_time[17:12];
      3'd3:    next_chunk = extended_time[11:6];
      default: next_chunk = extended_time[5:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chunk <= '0;
    end else if (stage_valid) begin
      chunk <= {4'd0, next_time[31:30]};
    end else if (multiply_busy) begin
      chunk <= next_chunk;
    end
  end

  assign chunk_product = held_freq * chunk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      multiply_busy <= 1'b0;
      multiply_step <= 3'd0;
      multiply_done <= 1'b0;
      phase <= '0;
    end else begin
      multiply_done <= multiply_busy && multiply_step == LAST_STEP;
      if (stage_valid) begin
        multiply_busy <= 1'b1;
        multiply_step <= 3'd0;
        phase <= '0;
      end else if (multiply_busy) begin
        phase <= {phase[25:0], 6'd0} + chunk_product;
        multiply_step <= multiply_step + 3'd1;
        multiply_busy <= multiply_step != LAST_STEP;
      end
    end
  end

  // Quadrant rotation
  assign sample_x = {{2{held_i[11]}}, held_i, 4'd0};
  assign sample_y = {{2{held_q[11]}}, held_q, 4'd0};

  always_comb begin
    case (phase[31:30])
      2'd0: begin
        quadrant_x = sample_x;
        quadrant_y = sample_y;
      end
      2'd1: begin
        quadrant_x = -sample_y;
        quadrant_y = sample_x;
      end
      2'd2: begin
        quadrant_x = -sample_x;
        quadrant_y = -sample_y;
      end
      default: begin
        quadrant_x = sample_y;
        quadrant_y = -sample_x;
      end
    endcase
  end

  // Two engines take samples in turn, because one rotation takes 14 cycles
  assign engine_start[0] = multiply_done & ~engine_select;
  assign engine_start[1] = multiply_done & engine_select;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      engine_select <= 1'b0;
    end else if (multiply_done) begin
      engine_select <= ~engine_select;
    end
  end

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    cordic_engine #(
      .TAG_WIDTH (17)
    ) u_cordic_engine (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .start      (engine_start[engine]),
      .start_x    (quadrant_x),
      .start_y    (quadrant_y),
      .start_z    ({2'b00, phase[29:0]}),
      .start_tag  ({held_new_run, held_time}),
      .done       (engine_done[engine]),
      .x          (engine_x[engine]),
      .y          (engine_y[engine]),
      .tag        (engine_tag[engine])
    );
  end

  // Rotated sample
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      r_valid <= 1'b0;
      r_i <= '0;
      r_q <= '0;
      r_time <= '0;
      r_new_run <= 1'b0;
    end else begin
      r_valid <= |engine_done;
      if (engine_done[0]) begin
        r_i <= engine_x[0][17:2];
        r_q <= engine_y[0][17:2];
        r_time <= engine_tag[0][15:0];
        r_new_run <= engine_tag[0][16];
      end else if (engine_done[1]) begin
        r_i <= engine_x[1][17:2];
        r_q <= engine_y[1][17:2];
        r_time <= engine_tag[1][15:0];
        r_new_run <= engine_tag[1][16];
      end
    end
  end

endmodule
