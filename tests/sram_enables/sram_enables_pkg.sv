// Planned SRAM accesses and what the probes saw, shared by the bound checkers
package sram_enables_pkg;

  typedef enum byte {NONE, READ, WRITE} access_t;

  typedef struct {
    access_t access;
    int      swath;
    int      word;
    int      half;
  } planned_t;

  typedef struct {
    int entry;
    bit written;
    bit maybe;
  } entry_t;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam int NOTES = 3;
  localparam string COEF = "u_scorer/u_coef";

  // Cycle numbers advance on the falling edges, so that every checker reads the
  // same number at a rising edge. The checks start after the first reset edge.
  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  longint clk_armed = NEVER;
  longint hclk_armed = NEVER;

  planned_t core_plan[string][longint];
  planned_t write_plan[string][longint];
  entry_t entries[$];

  int reads[string];
  int writes[string];
  int errors[string];
  string notes[string][$];
  int swath_reads[int][string];
  int swath_writes[int][string];
  int bank_writes_answered = 0;
  int entries_answered = 0;

  function automatic string macro_list(int index);
    string names[15] = '{"u_cov_buf/u_ram", "u_feat_buf/u_ram0", "u_feat_buf/u_ram1",
                         "u_weights/u_bank0", "u_weights/u_bank1", "u_weights/u_bank2",
                         "u_weights/u_bank3", "u_weights/u_bank4", "u_weights/u_bank5",
                         "u_weights/u_bank6", "u_weights/u_bank7", "u_weights/u_bank8",
                         "u_meas_delay/u_ram0", "u_meas_delay/u_ram1", COEF};
    return names[index];
  endfunction

  // Instance and block of a probe, from its path (..., block, instance, probe)
  function automatic string macro_name(string path);
    int dots[$];
    for (int index = 0; index < path.len(); index++)
      if (path[index] == ".")
        dots.push_back(index);
    if (dots.size() < 3)
      return path;
    return {path.substr(dots[dots.size() - 3] + 1, dots[dots.size() - 2] - 1), "/",
            path.substr(dots[dots.size() - 2] + 1, dots[dots.size() - 1] - 1)};
  endfunction

  // Counts every mismatch and keeps the first of each kind
  string kinds[string][$];

  function automatic void mismatch(string macro, string message);
    errors[macro]++;
    if (notes[macro].size() >= NOTES || message inside {kinds[macro]})
      return;
    kinds[macro].push_back(message);
    notes[macro].push_back($sformatf("%0.3f ns: %s", $realtime, message));
  endfunction

  function automatic void plan(string macro, longint cycle, access_t access, int swath);
    if (core_plan.exists(macro) && core_plan[macro].exists(cycle)) begin
      mismatch(macro, $sformatf("two accesses planned for cycle %0d", cycle));
      return;
    end
    core_plan[macro][cycle] = '{access, swath, -1, -1};
  endfunction

  function automatic void plan_write(string macro, longint cycle, int word, int half);
    write_plan[macro][cycle] = '{WRITE, -1, word, half};
  endfunction

  // A core reset ends every job in flight
  function automatic void drop_plans(longint cycle);
    string late_macro[$];
    longint late_cycle[$];
    foreach (core_plan[macro, planned])
      if (planned > cycle) begin
        late_macro.push_back(macro);
        late_cycle.push_back(planned);
      end
    foreach (late_macro[index])
      core_plan[late_macro[index]].delete(late_cycle[index]);
  endfunction

  function automatic void count(string macro, access_t access, int swath);
    if (access == WRITE) begin
      writes[macro]++;
      if (swath >= 0)
        swath_writes[swath][macro]++;
    end else begin
      reads[macro]++;
      if (swath >= 0)
        swath_reads[swath][macro]++;
    end
  endfunction

  // One clk cycle of a single-port RAM or of a bank's read port
  function automatic void check_core(string macro, logic enable, logic write, logic [7:0] addr);
    longint cycle = clk_cycle;
    planned_t expected;
    bit planned = 0;
    if (cycle <= clk_armed)
      return;
    if (core_plan.exists(macro) && core_plan[macro].exists(cycle)) begin
      expected = core_plan[macro][cycle];
      planned = 1;
      core_plan[macro].delete(cycle);
    end
    if ($isunknown(enable)) begin
      mismatch(macro, "enable unknown");
    end else if (planned) begin
      if (!enable)
        mismatch(macro, $sformatf("not enabled for the planned %s", expected.access.name()));
      else if (write !== (expected.access == WRITE))
        mismatch(macro, $sformatf("write pin %b in a planned %s", write, expected.access.name()));
      else
        count(macro, expected.access, expected.swath);
    end else if (enable) begin
      if (macro == COEF && write === 1'b1 && entry_written(addr))
        count(macro, WRITE, -1);
      else
        mismatch(macro, $sformatf("enabled (write pin %b) in no stated cycle", write));
    end
  endfunction

  // One hclk cycle of a bank's write port
  function automatic void check_bank_write(string macro, logic enable, logic [5:0] addr, logic [63:0] mask);
    longint cycle = hclk_cycle;
    planned_t expected;
    if (cycle <= hclk_armed)
      return;
    if ($isunknown(enable)) begin
      mismatch(macro, "write enable unknown");
    end else if (write_plan.exists(macro) && write_plan[macro].exists(cycle)) begin
      expected = write_plan[macro][cycle];
      write_plan[macro].delete(cycle);
      if (!enable)
        mismatch(macro, "bank write answered OKAY but not written");
      else if (addr !== 6'(expected.word) || mask !== (expected.half ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff}))
        mismatch(macro, $sformatf("bank write to word %0d half %0d written at word %0d mask %h",
                                  expected.word, expected.half, addr, mask));
      else
        count(macro, WRITE, -1);
    end else if (enable) begin
      mismatch(macro, "written with no bank write answered OKAY");
    end
  endfunction

  // Coefficient entries: a high half sent through the bridge may be written once
  function automatic void entry_sent(int entry);
    entries.push_back('{entry, 0, 0});
  endfunction

  function automatic bit entry_written(logic [7:0] addr);
    for (int index = entries.size() - 1; index >= 0; index--)
      if (!entries[index].written && entries[index].entry == int'(addr)) begin
        entries[index].written = 1;
        return 1;
      end
    return 0;
  endfunction

  // Answer to the last high half sent: OKAY needs its write, an ERROR after wait
  // states leaves it open (the core may or may not take it), an ERROR at once forbids it
  function automatic void entry_answered(bit okay, bit waited);
    int last = entries.size() - 1;
    if (last < 0 || entries[last].maybe)
      return;
    if (okay) begin
      entries_answered++;
      if (!entries[last].written)
        mismatch(COEF, $sformatf("entry %0d answered OKAY but not written", entries[last].entry));
      entries.delete(last);
    end else if (waited) begin
      entries[last].maybe = 1;
    end else begin
      if (entries[last].written)
        mismatch(COEF, $sformatf("refused entry %0d written", entries[last].entry));
      entries.delete(last);
    end
  endfunction

  function automatic void entry_cut();
    int last = entries.size() - 1;
    if (last >= 0)
      entries[last].maybe = 1;
  endfunction

endpackage
