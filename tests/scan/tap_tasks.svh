// TAP access tasks
// The including testbench declares tck, tms, tdi and tdo. TCK runs at 25 MHz,
// tms and tdi change after the falling edge and tdo is read before the rising one.

localparam real TCK_HALF = 20.0;

task automatic tap_cycle(input logic mode, input logic data);
  tms = mode;
  tdi = data;
  #(TCK_HALF) tck = 1'b1;
  #(TCK_HALF) tck = 1'b0;
endtask

// Reset the TAP by TMS and stop in Run-Test/Idle
task automatic tap_reset();
  repeat (6) tap_cycle(1'b1, 1'b0);
  tap_cycle(1'b0, 1'b0);
endtask

// Shift an instruction and return the captured bits seen on tdo
task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
  tap_cycle(1'b1, 1'b0);
  tap_cycle(1'b1, 1'b0);
  tap_cycle(1'b0, 1'b0);
  tap_cycle(1'b0, 1'b0);
  for (int i = 0; i < 4; i++) begin
    tms = (i == 3);
    tdi = code[i];
    #(TCK_HALF) captured[i] = tdo;
    tck = 1'b1;
    #(TCK_HALF) tck = 1'b0;
  end
  tap_cycle(1'b1, 1'b0);
  tap_cycle(1'b0, 1'b0);
endtask

// Capture and shift out a data register of up to 32 bits
task automatic tap_data(input int length, output logic [31:0] value);
  value = '0;
  tap_cycle(1'b1, 1'b0);
  tap_cycle(1'b0, 1'b0);
  tap_cycle(1'b0, 1'b0);
  for (int i = 0; i < length; i++) begin
    tms = (i == length - 1);
    tdi = 1'b0;
    #(TCK_HALF) value[i] = tdo;
    tck = 1'b1;
    #(TCK_HALF) tck = 1'b0;
  end
  tap_cycle(1'b1, 1'b0);
  tap_cycle(1'b0, 1'b0);
endtask
