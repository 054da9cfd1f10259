# The synthesized database with one of the floorplan stage's netlist edits applied, for the rtl
# check's bisection (runs/rtl-final.rst). STEPS lists scan (scan_replace and SCE on scan_en, as
# flow/floorplan.tcl does), tie (one tie cell a pin, as the stock floorplan does) and unbuffer
# (remove_buffers, as REMOVE_ABC_BUFFERS does).
# VARIANT_DB=<odb> STEPS="scan" VARIANT_OUT=<odb> openroad -exit -no_splash -no_init scripts/rtl_variants.tcl
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(VARIANT_DB)
foreach step $::env(STEPS) {
  switch $step {
    scan {
      scan_replace
      set block [ord::get_db_block]
      set scan_enable [[$block findBTerm scan_en] getNet]
      foreach inst [$block getInsts] {
        set enable [$inst findITerm SCE]
        if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
          $enable connect $scan_enable
        }
      }
    }
    tie {
      repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
      repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
    }
    unbuffer {
      remove_buffers
    }
    default {
      error "rtl_variants: unknown step $step"
    }
  }
}
write_db $::env(VARIANT_OUT)
