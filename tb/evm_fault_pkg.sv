// Cell faults that the testbench sets in the SRAM models of tb/fakeram*.sv
package evm_fault_pkg;

  localparam int SRAMS = 18;

  // fault kinds
  localparam int FAULT_STUCK = 0;
  localparam int FAULT_FLIP_ON_ONE = 1;
  localparam int FAULT_SET_ON_RISE = 2;
  localparam int FAULT_CLEAR_ON_FALL = 3;

  // An SRAM is named by its BIST_STATUS pass bit, and -1 leaves every SRAM whole. The victim
  // of a coupling fault must lie in another word than its aggressor.
  int fault_sram = -1;
  int fault_kind = FAULT_STUCK;
  int cell_word = 0;
  int cell_bit = 0;
  bit stuck_value = 1'b0;
  int aggressor_word = 0;
  int aggressor_bit = 0;

  // every model marks its pass bit here at time 0
  bit [SRAMS-1:0] models_present = '0;

  // digit after the last `key` in an instance path, or -1
  function automatic int number_after(string path, string key);
    int found = -1;
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] inside {["0":"9"]})
        found = path[i + key.len()] - "0";
    return found;
  endfunction

  // Pass bit of the SRAM at an instance path. Only the names are searched, because the
  // netlists of the gate-level runs keep them but flatten the wrappers into escaped names.
  function automatic int slice_sram_bit(string path);
    int slice = number_after(path, "slice");
    int sram = number_after(path, "sram");
    return (slice < 0 || sram < 0) ? -2 : 4 * slice + sram;
  endfunction

  function automatic int bank_bit(string path);
    int bank = number_after(path, "bank");
    return bank < 0 ? -2 : 16 + bank;
  endfunction

  // victim after a write to its aggressor, which held old_value and takes new_value
  function automatic bit coupled(bit victim, bit old_value, bit new_value);
    case (fault_kind)
      FAULT_FLIP_ON_ONE: return new_value ? !victim : victim;
      FAULT_SET_ON_RISE: return (!old_value && new_value) ? 1'b1 : victim;
      FAULT_CLEAR_ON_FALL: return (old_value && !new_value) ? 1'b0 : victim;
      default: return victim;
    endcase
  endfunction

endpackage
