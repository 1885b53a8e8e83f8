new dump_stale
changed u_energy.cell_valid
