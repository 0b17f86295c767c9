// the part's read data on the bus, a fixed pattern while it drives nothing
assign sram_dq_in = model_dq_drive ? model_dq_out : 72'h3C_C3C3_3C3C_C3C3_3C3C;

int errors = 0;
task automatic fail(input string message);
  $display("ERROR %0t: %s", $time, message);
  errors++;
endtask
