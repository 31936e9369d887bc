# cfw_home_table.sv: the home copy of slot 2 takes the macro as soon as a
# commit is pending, also in a cycle in which the slot reads another row
# (table_read stuck at 0 in the free-cycle condition, in slot 2 only)
/^  logic  *i3_clk;$/a\
\
  // The instance of slot 2 is told apart by its hierarchical name\
  logic        mutated_slot;\
\
  initial begin\
    string path;\
    path         = $sformatf("%m");\
    mutated_slot = 1'b0;\
    for (int i = 0; i + 9 <= path.len(); i++)\
      if (path.substr(i, i + 8) == "g_slot[2]")\
        mutated_slot = 1'b1;\
    if (mutated_slot)\
      $display("- mutant in %s", path);\
  end
s/(!read_enable || read_row == commit_row)/(!read_enable || mutated_slot || read_row == commit_row)/
