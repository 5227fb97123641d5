// Hazard counts of the wide-memory slot buffer, bound into ddc in the derivative's runs only
`timescale 1ns/1ps

module ddc_slot_hazards (
  input logic clk_dsp
);

  int     file;
  string  path;
  longint write_waiting_cycles;
  longint read_bypass_cycles;
  longint read_second_cycles;

  function automatic int high(input logic value);
    return value === 1'b1 ? 1 : 0;
  endfunction

  // Cycles with the signal high, summed over the four carriers
  always @(negedge clk_dsp) begin
    write_waiting_cycles += high(g_carrier[0].u_carrier.u_slot_buffer.write_waiting)
                            + high(g_carrier[1].u_carrier.u_slot_buffer.write_waiting)
                            + high(g_carrier[2].u_carrier.u_slot_buffer.write_waiting)
                            + high(g_carrier[3].u_carrier.u_slot_buffer.write_waiting);
    read_bypass_cycles += high(g_carrier[0].u_carrier.u_slot_buffer.read_bypass)
                          + high(g_carrier[1].u_carrier.u_slot_buffer.read_bypass)
                          + high(g_carrier[2].u_carrier.u_slot_buffer.read_bypass)
                          + high(g_carrier[3].u_carrier.u_slot_buffer.read_bypass);
    read_second_cycles += high(g_carrier[0].u_carrier.u_slot_buffer.read_second)
                          + high(g_carrier[1].u_carrier.u_slot_buffer.read_second)
                          + high(g_carrier[2].u_carrier.u_slot_buffer.read_second)
                          + high(g_carrier[3].u_carrier.u_slot_buffer.read_second);
  end

  final begin
    if ($value$plusargs("slot_hazards=%s", path)) begin
      file = $fopen(path, "w");
      $fwrite(file, "write_waiting %0d\nread_bypass %0d\nread_second %0d\n", write_waiting_cycles,
              read_bypass_cycles, read_second_cycles);
      $fclose(file);
    end
  end

endmodule

bind ddc ddc_slot_hazards u_slot_hazards (.*);
