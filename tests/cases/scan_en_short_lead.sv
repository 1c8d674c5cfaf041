// Scan enable schedule that raises scan_en too early

package scan_schedule_pkg;

  // scan_en rises after 3 cycles low, under the 10 that the scan ports' multicycle paths need
  localparam int LEAD_CYCLES = 3;
  localparam int TAIL_CYCLES = 16;

endpackage
