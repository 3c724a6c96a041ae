# ----------------------------------------------------------------------------
# dpoa_common.sdc
# Port groups, drive, load and derates for every mode
# ----------------------------------------------------------------------------

# Times are in ps and capacitances in fF, the units of the kit's cell libraries.

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set west_inputs   [get_ports {ing_valid ing_sop ing_eop ing_data[*] ing_tsync[*]}]
set west_outputs  [get_ports {ing_ready}]
set east_outputs  [get_ports {phy_lane0[*] phy_lane1[*] phy_lane2[*] phy_lane3[*]}]
set north_inputs  [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_strb[*] apb_prot[*]}]
set north_outputs [get_ports {apb_ready apb_rdata[*] apb_slverr irq}]
set test_inputs   [get_ports {scan_in[*] scan_core_pulses[*] scan_lnk_pulses[*]}]
set test_outputs  [get_ports {scan_out[*]}]
set reset_inputs  [get_ports {core_rst_n lnk_rst_n apb_rst_n}]

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

# Data inputs of the scan flops, which layout puts in place of the plain
# flops. The synthesized netlist has none yet. The spare flops of the ECO
# groups (spare_*) hold their inputs tied and stay off the chains, so they
# are no scan cells here.
set scan_cells       [get_cells -quiet -hierarchical -filter "ref_name =~ SDF* && name !~ spare_*"]
set scan_data_inputs [get_pins -quiet -of_objects $scan_cells -filter "name == D"]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ----------------------------------------------------------------------------
# Switch selects
# ----------------------------------------------------------------------------

# Synthesis flattens the controllers, so their cells keep the instance path
# with a separator of its own choosing. Each pattern must find one pin.
proc dpoa_select_pin {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    error "dpoa_select_pin: $pattern matches [llength $pins] pins, not one"
  }
  return $pins
}

set core_scan_select [dpoa_select_pin {u_core_occ*u_switch*u_scan_latch/Q}]
set core_func_select [dpoa_select_pin {u_core_occ*u_switch*u_functional_gate*u_icg/ENA}]
set lnk_scan_select  [dpoa_select_pin {u_lnk_occ*u_switch*u_scan_latch/Q}]
set lnk_func_select  [dpoa_select_pin {u_lnk_occ*u_switch*u_functional_gate*u_icg/ENA}]
set pclk_scan_select [dpoa_select_pin {u_pclk_mux*u_scan_latch/Q}]
set pclk_func_select [dpoa_select_pin {u_pclk_mux*u_functional_gate*u_icg/ENA}]

set core_scan_request [dpoa_select_pin {u_core_occ*u_switch*u_scan_latch/D}]
set lnk_scan_request  [dpoa_select_pin {u_lnk_occ*u_switch*u_scan_latch/D}]
set pclk_scan_request [dpoa_select_pin {u_pclk_mux*u_scan_latch/D}]
