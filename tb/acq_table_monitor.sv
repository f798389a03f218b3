module acq_table_monitor (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [9:0]  A_ADDR,
  input logic [15:0] A_DIN
);

  import acq_tb_pkg::*;

  localparam int SHOWN = 8;            // violations printed in full

  realtime last_rise = -1.0;
  int rises = 0;
  logic men_last;
  logic wen_last;
  logic ren_last;
  logic [9:0] addr_last;
  logic [15:0] din_last;
  bit step_open = 1'b0;
  realtime step_time;
  bit [4:0] step_pins;

  initial table_monitor_count++;

  always @(posedge A_CLK) begin
    last_rise = $realtime;
    if (table_monitor_armed) rises++;
  end

  function automatic string pin_names(bit [4:0] pins);
    string names;
    string all [5];
    all = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"};
    names = "";
    for (int i = 0; i < 5; i++) begin
      if (pins[i]) names = (names == "") ? all[i] : {names, ", ", all[i]};
    end
    return names;
  endfunction

  // CHANGES
  // Within one time step the inputs may change before or after the clock
  // edge that launched them, depending on the order of evaluation, so each
  // step with a change is judged 1 ps later.
  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN) begin
    bit [4:0] pins;
    pins = {A_DIN !== din_last, A_ADDR !== addr_last, A_REN !== ren_last, A_WEN !== wen_last,
            A_MEN !== men_last};
    men_last = A_MEN;
    wen_last = A_WEN;
    ren_last = A_REN;
    addr_last = A_ADDR;
    din_last = A_DIN;
    if (table_monitor_armed && pins != 0) begin
      table_changes += $countones(pins);
      if (step_open && step_time == $realtime) begin
        step_pins |= pins;
      end else begin
        step_open = 1'b1;
        step_time = $realtime;
        step_pins = pins;
        fork
          judge_step();
        join_none
      end
    end
  end

  task automatic judge_step();
    realtime at;
    at = step_time;
    #1ps;
    step_open = 1'b0;
    if (last_rise < at - 0.001 || last_rise > at + 0.001) begin
      table_violations++;
      if (table_violations <= SHOWN) begin
        $display("table monitor [%0.3f ns] %s changed %0.3f ns after the last rising edge of A_CLK", at,
                 pin_names(step_pins), at - last_rise);
      end
    end
  endtask

  final begin
    $display("table monitor: %0d input changes checked over %0d rising edges of A_CLK, %0d away from an edge",
             table_changes, rises, table_violations);
  end

endmodule

bind RM_IHPSG13_1P_1024x16_c2_bm_bist acq_table_monitor u_table_monitor (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN),
  .A_ADDR(A_ADDR),
  .A_DIN(A_DIN)
);
