spare_r05_dffb    u_cfg.no_prefetch_q, CONFIG.NO_PREFETCH on cfg_clk
spare_r05_aoi22   write multiplexer of no_prefetch_q
spare_r05_and2    synchronous configuration reset of no_prefetch_q
spare_r05_inv3    no_prefetch_q true polarity, drives the wire to the stream table
spare_r05_nand2a  read-back term of CONFIG[1]
spare_r05_inv1    read data bit 1 of the other registers, inverted
spare_r05_nand2b  read data bit 1 with the read-back term
spare_r11_dffb    no_prefetch_q on clk beside the stream table
spare_r11_nand2b  prefetch enable, inverted, to the stream table's low-active loads
spare_r11_inv2    prefetch enable to the stream table's high-active loads
