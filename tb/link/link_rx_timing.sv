// Timing wrapper of one input link and the shared trainer, with the core-side ports behind scan chains.
module link_rx_timing (
  input  logic       clk_link,
  input  logic       rst_link,
  input  logic [2:0] lane,
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       scan_in,
  output logic       scan_out
);

  // INPUT CHAIN
  // Bits 27:0 drive the receiver, bits 112:28 the training answers of links 1 to 5, and the top
  // two bits the slot lock and the training window.
  localparam int IN_WIDTH = 28 + 5 * 17 + 2;
  logic [IN_WIDTH-1:0] inputs;

  always_ff @(posedge clk_core)
    inputs <= {inputs[IN_WIDTH-2:0], scan_in};

  // TRAINER
  // Links 1 to 5 are scan bits here, so the engine keeps all six slots and its input select.
  logic [5:0][2:0] delay_loadn, delay_step, measure_clean;
  logic [5:0]      delay_direction, measure_frame, measure_quiet, align_quiet;
  logic [5:0][5:0] measure_signature;
  logic [5:0]      measure_request, measure_done, align_request, align_done, align_pass;
  logic [5:0]      run, aligned, lost_alignment, retrain, link_restart;

  for (genvar n = 1; n < 6; n++) begin : g_other
    assign {measure_done[n], measure_clean[n], measure_frame[n], measure_quiet[n], measure_signature[n], align_done[n],
            align_pass[n], align_quiet[n], retrain[n], link_restart[n]} = inputs[28 + 17 * (n - 1) +: 17];
  end

  link_train #(.NLINKS(6)) u_train (
    .clk_core(clk_core), .rst_core(rst_core), .retrain(retrain), .link_restart(link_restart),
    .slots_locked(inputs[IN_WIDTH-2]),
    .window_open(inputs[IN_WIDTH-1]),
    .delay_loadn(delay_loadn), .delay_step(delay_step), .delay_direction(delay_direction),
    .measure_request(measure_request), .measure_done(measure_done),
    .measure_clean(measure_clean), .measure_frame(measure_frame), .measure_quiet(measure_quiet),
    .measure_signature(measure_signature),
    .align_request(align_request), .align_done(align_done), .align_pass(align_pass), .align_quiet(align_quiet),
    .run(run), .aligned(aligned), .lost_alignment(lost_alignment)
  );

  // UNIT
  logic        entry_valid, entry_start, entry_stop;
  logic [31:0] entry_word;
  logic        frame_start, frame_end, frame_crc_ok, link_up;
  logic [23:0] frame_event;
  logic [15:0] crc_errors, format_errors, event_mismatches, retrains;

  link_rx #(.LINK(0)) u_rx (
    .clk_link(clk_link), .rst_link(rst_link), .lane(lane),
    .clk_core(clk_core), .rst_core(rst_core), .expected_event(inputs[23:0]),
    .expected_valid(inputs[27]), .retrain_request(inputs[26]), .counter_clear(inputs[24]),
    .delay_loadn(delay_loadn[0]), .delay_step(delay_step[0]), .delay_direction(delay_direction[0]),
    .measure_request(measure_request[0]), .measure_done(measure_done[0]),
    .measure_clean(measure_clean[0]), .measure_frame(measure_frame[0]), .measure_quiet(measure_quiet[0]), .measure_signature(measure_signature[0]),
    .align_request(align_request[0]), .align_done(align_done[0]), .align_pass(align_pass[0]), .align_quiet(align_quiet[0]),
    .run(run[0]), .aligned(aligned[0]), .lost_alignment(lost_alignment[0]), .retrain(retrain[0]),
    .link_restart(link_restart[0]),
    .entry_valid(entry_valid), .entry_start(entry_start), .entry_stop(entry_stop), .entry_word(entry_word),
    .frame_start(frame_start), .frame_event(frame_event), .frame_end(frame_end),
    .frame_crc_ok(frame_crc_ok), .link_up(link_up),
    .crc_errors(crc_errors), .format_errors(format_errors), .event_mismatches(event_mismatches),
    .retrains(retrains)
  );

  // OUTPUT CHAIN
  localparam int WIDTH = 35 + 28 + 64 + 5 * 12;
  logic [WIDTH-1:0] outputs;
  logic [59:0]      trainer_outputs;

  for (genvar n = 1; n < 6; n++) begin : g_other_out
    assign trainer_outputs[12 * (n - 1) +: 12] = {delay_loadn[n], delay_step[n], measure_request[n],
                                                   align_request[n], run[n], aligned[n], lost_alignment[n], delay_direction[n]};
  end

  always_ff @(posedge clk_core)
    if (inputs[25])
      outputs <= {entry_valid, entry_start, entry_stop, entry_word,
                  frame_start, frame_end, frame_crc_ok, link_up, frame_event,
                  crc_errors, format_errors, event_mismatches, retrains, trainer_outputs};
    else
      outputs <= {outputs[WIDTH-2:0], 1'b0};

  assign scan_out = outputs[WIDTH-1];

endmodule
