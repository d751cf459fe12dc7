`timescale 1ns/1ps

// STUCK-AT FAULT ON SRAM READ DATA
package epr_sram_fault_pkg;

  string site;                    // unit that owns the macro, e.g. u_bank2.u_data_lo
  logic  value;                   // stuck-at level
  bit    active;
  event  changed;

  task automatic inject(string unit, logic level);
    site = unit;
    value = level;
    active = 1;
    -> changed;
  endtask

  task automatic clear();
    active = 0;
    -> changed;
  endtask

  // Netlists carry the macro path as one escaped name with '/' or '.' as
  // separator, so the path is normalised before the unit is looked up.
  function automatic bit selects(string path);
    string name = "";
    string unit = {site, "."};
    if (!active)
      return 0;
    foreach (path[i])
      if (path[i] == "/")
        name = {name, "."};
      else if (path[i] != "\\" && path[i] != " ")
        name = {name, string'(path[i])};
    for (int i = 0; i + unit.len() <= name.len(); i++)
      if (name.substr(i, i + unit.len() - 1) == unit)
        return 1;
    return 0;
  endfunction

endpackage

// PROBES
// Each probe forces one A_DOUT bit of the macro it is bound into, through an
// upward reference by module name. Only the pins are touched, because the
// macro models differ between simulations. The bit of the wide macros lies
// in byte 6.
module epr_sram_fault_512x64;
  always @(epr_sram_fault_pkg::changed)
    if (epr_sram_fault_pkg::selects($sformatf("%m")))
      force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[50] = epr_sram_fault_pkg::value;
    else
      release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[50];
endmodule

module epr_sram_fault_512x16;
  always @(epr_sram_fault_pkg::changed)
    if (epr_sram_fault_pkg::selects($sformatf("%m")))
      force RM_IHPSG13_1P_512x16_c2_bm_bist.A_DOUT[10] = epr_sram_fault_pkg::value;
    else
      release RM_IHPSG13_1P_512x16_c2_bm_bist.A_DOUT[10];
endmodule

module epr_sram_fault_64x64;
  always @(epr_sram_fault_pkg::changed)
    if (epr_sram_fault_pkg::selects($sformatf("%m")))
      force RM_IHPSG13_1P_64x64_c2_bm_bist.A_DOUT[50] = epr_sram_fault_pkg::value;
    else
      release RM_IHPSG13_1P_64x64_c2_bm_bist.A_DOUT[50];
endmodule

module epr_sram_fault_256x32;
  always @(epr_sram_fault_pkg::changed)
    if (epr_sram_fault_pkg::selects($sformatf("%m")))
      force RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[20] = epr_sram_fault_pkg::value;
    else
      release RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT[20];
endmodule

module epr_sram_fault_256x16;
  always @(epr_sram_fault_pkg::changed)
    if (epr_sram_fault_pkg::selects($sformatf("%m")))
      force RM_IHPSG13_1P_256x16_c2_bm_bist.A_DOUT[10] = epr_sram_fault_pkg::value;
    else
      release RM_IHPSG13_1P_256x16_c2_bm_bist.A_DOUT[10];
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist epr_sram_fault_512x64 u_fault ();
bind RM_IHPSG13_1P_512x16_c2_bm_bist epr_sram_fault_512x16 u_fault ();
bind RM_IHPSG13_1P_64x64_c2_bm_bist epr_sram_fault_64x64 u_fault ();
bind RM_IHPSG13_1P_256x32_c2_bm_bist epr_sram_fault_256x32 u_fault ();
bind RM_IHPSG13_1P_256x16_c2_bm_bist epr_sram_fault_256x16 u_fault ();
