// Scan enable schedule

package scan_schedule_pkg;

  // Cycles with scan_en low before the shift starts and after it ends
  localparam int LEAD_CYCLES = 16;
  localparam int TAIL_CYCLES = 16;

endpackage
