# Pins bit 0 of the mem-to-core write pointer to opposite corners of the die, so the
# routed delays of that Gray bus differ by more than one mem_clk period.
pins = {
    "core_fifo.wr_gray[0]": "X4/Y5/SLICEA.FF0",
    "core_fifo.wr_ptr_sync.stage[10]": "X122/Y92/SLICEA.FF0",
}

for net_name, bel in pins.items():
    cell = ctx.nets[net_name].driver.cell
    cell.setAttr("BEL", bel)
