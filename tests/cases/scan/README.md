# Scan chain bad inputs

The eight scan chains of `pmx` are stitched after global placement. They are checked on the database
by the chain checks of `scripts/check_floorplan.tcl` and on the netlist by the shift simulation
`scripts/scan_shift.py`. Each check must fail on every input below. The inputs are made from a
build's own stitched database or netlist, so none of them is kept here.

## Databases

A database is given to the floorplan check in `PMX_DB`. The scripts read a stitched database from
`PMX_DB` and write the faulty copy to `PMX_BAD_DB`.

```
PMX_DB=stitched.odb PMX_BAD_DB=bad.odb openroad -no_init -exit tests/cases/scan/swap_stages.tcl
PMX_DB=bad.odb openroad -no_init -exit scripts/check_floorplan.tcl
```

| Input | Made by | Expected failure |
|---|---|---|
| Database before stitching | `3_3_place_gp.odb` without the stitch hook | every chain open at its `scan_in` port |
| Synchronizer stages out of order | `swap_stages.tcl` | `u_rst_cfg_sync` stage 1 ahead of stage 0 |
| Chain ending on a first stage | `first_stage_last.tcl` | `u_rst_stage3` last in its chain |
| Flops in the wrong clock domain | `cross_domain.tcl` | chains 0 and 7 each hold a flop of the other clock |

## Netlists

`bad_netlist.py` copies a stitched netlist with one fault at a scan flop counted in netlist order
(flop 5000 by default).

```
tests/cases/scan/bad_netlist.py stitched.v bad.v --fault cut
scripts/scan_shift.py bad.v --work build/scan_shift_bad
```

| Fault | Change | Expected failure |
|---|---|---|
| `cut` | SI of the flop back on its own QN | chain open after the flop before it, the rest in no chain |
| `skip` | the next flop takes this flop's SI | one flop in no chain, the chain one shorter |
| `enable` | SE of the flop tied low | wrong bits on `scan_out` of its chain |

A netlist written from the database before stitching fails with every chain open.
