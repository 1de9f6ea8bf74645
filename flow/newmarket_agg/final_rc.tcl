# Newmarket-AGG top hook before the final report

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The notched core leaves the database an obstruction of its own over the
# notch on every layer, marked system-reserved, which the database refuses
# to delete (ODB-1111). The final report deletes every obstruction before
# it writes the DEF, so deletion passes over the system-reserved ones; the
# user obstructions go as before.
if {[info commands odb::dbObstruction_destroy_all] eq ""} {
  rename odb::dbObstruction_destroy odb::dbObstruction_destroy_all
  proc odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    odb::dbObstruction_destroy_all $obstruction
  }
}
