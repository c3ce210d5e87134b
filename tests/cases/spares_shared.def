# Hand-written bad input for make metal-map-selftest (not generated): placements of the netlist tests/cases/spares_shared.v.
VERSION 5.8 ;
DESIGN dpc ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_regs.drain_setting[0]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - _001_ NAND2x1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - _002_ BUFx2_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
    - u_ur.drained[0]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - spare_00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_L + PLACED ( 2500 2000 ) N ;
END COMPONENTS
END DESIGN
