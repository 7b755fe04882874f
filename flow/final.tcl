# The six-vertex die leaves system obstructions over the notch, which the stock report
# tries to delete before writing the DEF and stops (ODB-1111). They stay, and the
# report deletes only the flow's own obstructions.
if { [info commands ::lmm_destroy_obstruction] eq "" } {
  rename odb::dbObstruction_destroy ::lmm_destroy_obstruction
  proc odb::dbObstruction_destroy { obstruction } {
    if { ![$obstruction isSystemReserved] } {
      ::lmm_destroy_obstruction $obstruction
    }
  }
}
