# Fillers of every threshold flavour, for fill and for the final netlist. The
# legalizer fills beside each flavour's cells with that flavour's fillers, so
# the LVT fillers of flow/config.tcl alone stop it (DPL-0050) once repair has
# used RVT or SLVT cells.
set filler_cells [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
