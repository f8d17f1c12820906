# Modes, macros, scan, crossings and supply feed points of every release of
# icecap_crx
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"


# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request", "u_apb_regs.snapshot_request", "u_apb_regs.u_mirror.config_ack", "u_apb_regs.u_mirror.snapshot_ack",
        "u_apb_regs.u_link.clear_request", "u_apb_regs.u_link.clear_ack", "u_apb_regs.u_mirror.u_link.clear_request", "u_apb_regs.u_mirror.u_link.clear_ack",
        "u_soft_fifo.u_write_side.write_gray", "u_soft_fifo.u_read_side.read_gray",
        "u_soft_fifo.u_write_side.u_link.clear_request", "u_soft_fifo.u_write_side.u_link.clear_ack",
        "u_soft_fifo.u_read_side.u_link.clear_request", "u_soft_fifo.u_read_side.u_link.clear_ack"]
reason = "request and acknowledge toggles, clear levels and Gray pointers, each into a two-stage synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_timing_kp", "u_apb_regs.held_timing_ki", "u_apb_regs.held_costas_kp", "u_apb_regs.held_costas_ki",
        "u_apb_regs.held_soft_shift", "u_apb_regs.held_block_length", "u_apb_regs.snapshot_clear"]
reason = "configuration and the clear flag stay unchanged from the request toggle on, and clk_smp copies them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_mirror.snapshot_tune_word", "u_apb_regs.u_mirror.snapshot_dropped_words", "u_apb_regs.u_mirror.snapshot_drop_sticky",
        "u_apb_regs.u_mirror.snapshot_cfg_loaded"]
reason = "the status snapshot stays unchanged from the acknowledge toggle on, and pclk copies it only after the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_fec_n", "presetn"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and releases through the reset synchronizer of its own clock"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, added by the scan stitching"

[[allow]]
what = "constant_output"
names = ["prdata[16]", "prdata[17]", "prdata[20]", "prdata[24]", "prdata[25]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "read-data bits that no register field reaches, which read as zero at every address"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the registers are 32-bit words on word addresses, so the byte-offset bits are not decoded"

# The chip's TopMetal2 straps are assumed to cross our TopMetal1 straps every
# 150 um, so each rail is fed at those crossings on every TopMetal1 strap.
# Generated: everything from [power] on is written by scripts/power_sources.tcl
# from the power grid database (make power-sources). Keep it last.
[power]
sources.VDD = [
  ["TopMetal1", 1981.84, 75.0],
  ["TopMetal1", 1981.84, 225.0],
  ["TopMetal1", 1981.84, 375.0],
  ["TopMetal1", 1981.84, 525.0],
  ["TopMetal1", 1981.84, 675.0],
  ["TopMetal1", 1981.84, 825.0],
  ["TopMetal1", 1981.84, 975.0],
  ["TopMetal1", 1981.84, 1125.0],
  ["TopMetal1", 1906.84, 75.0],
  ["TopMetal1", 1906.84, 225.0],
  ["TopMetal1", 1906.84, 375.0],
  ["TopMetal1", 1906.84, 525.0],
  ["TopMetal1", 1906.84, 675.0],
  ["TopMetal1", 1906.84, 825.0],
  ["TopMetal1", 1906.84, 975.0],
  ["TopMetal1", 1906.84, 1125.0],
  ["TopMetal1", 1831.84, 75.0],
  ["TopMetal1", 1831.84, 225.0],
  ["TopMetal1", 1831.84, 375.0],
  ["TopMetal1", 1831.84, 525.0],
  ["TopMetal1", 1831.84, 675.0],
  ["TopMetal1", 1831.84, 825.0],
  ["TopMetal1", 1831.84, 975.0],
  ["TopMetal1", 1831.84, 1125.0],
  ["TopMetal1", 1756.84, 75.0],
  ["TopMetal1", 1756.84, 225.0],
  ["TopMetal1", 1756.84, 375.0],
  ["TopMetal1", 1756.84, 525.0],
  ["TopMetal1", 1756.84, 675.0],
  ["TopMetal1", 1756.84, 825.0],
  ["TopMetal1", 1756.84, 975.0],
  ["TopMetal1", 1756.84, 1125.0],
  ["TopMetal1", 1681.84, 75.0],
  ["TopMetal1", 1681.84, 225.0],
  ["TopMetal1", 1681.84, 375.0],
  ["TopMetal1", 1681.84, 525.0],
  ["TopMetal1", 1681.84, 675.0],
  ["TopMetal1", 1681.84, 825.0],
  ["TopMetal1", 1681.84, 975.0],
  ["TopMetal1", 1681.84, 1125.0],
  ["TopMetal1", 1606.84, 75.0],
  ["TopMetal1", 1606.84, 225.0],
  ["TopMetal1", 1606.84, 375.0],
  ["TopMetal1", 1606.84, 525.0],
  ["TopMetal1", 1606.84, 675.0],
  ["TopMetal1", 1606.84, 825.0],
  ["TopMetal1", 1606.84, 975.0],
  ["TopMetal1", 1606.84, 1125.0],
  ["TopMetal1", 1531.84, 75.0],
  ["TopMetal1", 1531.84, 225.0],
  ["TopMetal1", 1531.84, 375.0],
  ["TopMetal1", 1531.84, 525.0],
  ["TopMetal1", 1531.84, 675.0],
  ["TopMetal1", 1531.84, 825.0],
  ["TopMetal1", 1531.84, 975.0],
  ["TopMetal1", 1531.84, 1125.0],
  ["TopMetal1", 1456.84, 75.0],
  ["TopMetal1", 1456.84, 225.0],
  ["TopMetal1", 1456.84, 375.0],
  ["TopMetal1", 1456.84, 525.0],
  ["TopMetal1", 1456.84, 675.0],
  ["TopMetal1", 1456.84, 825.0],
  ["TopMetal1", 1456.84, 975.0],
  ["TopMetal1", 1456.84, 1125.0],
  ["TopMetal1", 1381.84, 75.0],
  ["TopMetal1", 1381.84, 225.0],
  ["TopMetal1", 1381.84, 375.0],
  ["TopMetal1", 1381.84, 525.0],
  ["TopMetal1", 1381.84, 675.0],
  ["TopMetal1", 1381.84, 825.0],
  ["TopMetal1", 1381.84, 975.0],
  ["TopMetal1", 1381.84, 1125.0],
  ["TopMetal1", 1306.84, 75.0],
  ["TopMetal1", 1306.84, 225.0],
  ["TopMetal1", 1306.84, 375.0],
  ["TopMetal1", 1306.84, 525.0],
  ["TopMetal1", 1306.84, 675.0],
  ["TopMetal1", 1306.84, 825.0],
  ["TopMetal1", 1306.84, 975.0],
  ["TopMetal1", 1306.84, 1125.0],
  ["TopMetal1", 1231.84, 75.0],
  ["TopMetal1", 1231.84, 225.0],
  ["TopMetal1", 1231.84, 375.0],
  ["TopMetal1", 1231.84, 525.0],
  ["TopMetal1", 1231.84, 675.0],
  ["TopMetal1", 1231.84, 825.0],
  ["TopMetal1", 1231.84, 975.0],
  ["TopMetal1", 1231.84, 1125.0],
  ["TopMetal1", 1156.84, 75.0],
  ["TopMetal1", 1156.84, 225.0],
  ["TopMetal1", 1156.84, 375.0],
  ["TopMetal1", 1156.84, 525.0],
  ["TopMetal1", 1156.84, 675.0],
  ["TopMetal1", 1156.84, 825.0],
  ["TopMetal1", 1156.84, 975.0],
  ["TopMetal1", 1156.84, 1125.0],
  ["TopMetal1", 1081.84, 75.0],
  ["TopMetal1", 1081.84, 225.0],
  ["TopMetal1", 1081.84, 375.0],
  ["TopMetal1", 1081.84, 525.0],
  ["TopMetal1", 1081.84, 675.0],
  ["TopMetal1", 1081.84, 825.0],
  ["TopMetal1", 1081.84, 975.0],
  ["TopMetal1", 1081.84, 1125.0],
  ["TopMetal1", 1006.84, 75.0],
  ["TopMetal1", 1006.84, 225.0],
  ["TopMetal1", 1006.84, 375.0],
  ["TopMetal1", 1006.84, 525.0],
  ["TopMetal1", 1006.84, 675.0],
  ["TopMetal1", 1006.84, 825.0],
  ["TopMetal1", 1006.84, 975.0],
  ["TopMetal1", 1006.84, 1125.0],
  ["TopMetal1", 931.84, 75.0],
  ["TopMetal1", 931.84, 225.0],
  ["TopMetal1", 931.84, 375.0],
  ["TopMetal1", 931.84, 525.0],
  ["TopMetal1", 931.84, 675.0],
  ["TopMetal1", 931.84, 825.0],
  ["TopMetal1", 931.84, 975.0],
  ["TopMetal1", 931.84, 1125.0],
  ["TopMetal1", 856.84, 75.0],
  ["TopMetal1", 856.84, 225.0],
  ["TopMetal1", 856.84, 375.0],
  ["TopMetal1", 856.84, 525.0],
  ["TopMetal1", 856.84, 675.0],
  ["TopMetal1", 856.84, 825.0],
  ["TopMetal1", 856.84, 975.0],
  ["TopMetal1", 856.84, 1125.0],
  ["TopMetal1", 781.84, 75.0],
  ["TopMetal1", 781.84, 225.0],
  ["TopMetal1", 781.84, 375.0],
  ["TopMetal1", 781.84, 525.0],
  ["TopMetal1", 781.84, 675.0],
  ["TopMetal1", 781.84, 825.0],
  ["TopMetal1", 781.84, 975.0],
  ["TopMetal1", 781.84, 1125.0],
  ["TopMetal1", 706.84, 75.0],
  ["TopMetal1", 706.84, 225.0],
  ["TopMetal1", 706.84, 375.0],
  ["TopMetal1", 706.84, 525.0],
  ["TopMetal1", 706.84, 675.0],
  ["TopMetal1", 706.84, 825.0],
  ["TopMetal1", 706.84, 975.0],
  ["TopMetal1", 706.84, 1125.0],
  ["TopMetal1", 631.84, 75.0],
  ["TopMetal1", 631.84, 225.0],
  ["TopMetal1", 631.84, 375.0],
  ["TopMetal1", 631.84, 525.0],
  ["TopMetal1", 631.84, 675.0],
  ["TopMetal1", 631.84, 825.0],
  ["TopMetal1", 631.84, 975.0],
  ["TopMetal1", 631.84, 1125.0],
  ["TopMetal1", 556.84, 75.0],
  ["TopMetal1", 556.84, 225.0],
  ["TopMetal1", 556.84, 375.0],
  ["TopMetal1", 556.84, 525.0],
  ["TopMetal1", 556.84, 675.0],
  ["TopMetal1", 556.84, 825.0],
  ["TopMetal1", 556.84, 975.0],
  ["TopMetal1", 556.84, 1125.0],
  ["TopMetal1", 481.84, 75.0],
  ["TopMetal1", 481.84, 225.0],
  ["TopMetal1", 481.84, 375.0],
  ["TopMetal1", 481.84, 525.0],
  ["TopMetal1", 481.84, 675.0],
  ["TopMetal1", 481.84, 825.0],
  ["TopMetal1", 481.84, 975.0],
  ["TopMetal1", 481.84, 1125.0],
  ["TopMetal1", 406.84, 75.0],
  ["TopMetal1", 406.84, 225.0],
  ["TopMetal1", 406.84, 375.0],
  ["TopMetal1", 406.84, 525.0],
  ["TopMetal1", 406.84, 675.0],
  ["TopMetal1", 406.84, 825.0],
  ["TopMetal1", 406.84, 975.0],
  ["TopMetal1", 406.84, 1125.0],
  ["TopMetal1", 331.84, 75.0],
  ["TopMetal1", 331.84, 225.0],
  ["TopMetal1", 331.84, 375.0],
  ["TopMetal1", 331.84, 525.0],
  ["TopMetal1", 331.84, 675.0],
  ["TopMetal1", 331.84, 825.0],
  ["TopMetal1", 331.84, 975.0],
  ["TopMetal1", 331.84, 1125.0],
  ["TopMetal1", 256.84, 75.0],
  ["TopMetal1", 256.84, 225.0],
  ["TopMetal1", 256.84, 375.0],
  ["TopMetal1", 256.84, 525.0],
  ["TopMetal1", 256.84, 675.0],
  ["TopMetal1", 256.84, 825.0],
  ["TopMetal1", 256.84, 975.0],
  ["TopMetal1", 256.84, 1125.0],
  ["TopMetal1", 181.84, 75.0],
  ["TopMetal1", 181.84, 225.0],
  ["TopMetal1", 181.84, 375.0],
  ["TopMetal1", 181.84, 525.0],
  ["TopMetal1", 181.84, 675.0],
  ["TopMetal1", 181.84, 825.0],
  ["TopMetal1", 181.84, 975.0],
  ["TopMetal1", 181.84, 1125.0],
  ["TopMetal1", 106.84, 75.0],
  ["TopMetal1", 106.84, 225.0],
  ["TopMetal1", 106.84, 375.0],
  ["TopMetal1", 106.84, 525.0],
  ["TopMetal1", 106.84, 675.0],
  ["TopMetal1", 106.84, 825.0],
  ["TopMetal1", 106.84, 975.0],
  ["TopMetal1", 106.84, 1125.0],
  ["TopMetal1", 31.84, 75.0],
  ["TopMetal1", 31.84, 225.0],
  ["TopMetal1", 31.84, 375.0],
  ["TopMetal1", 31.84, 525.0],
  ["TopMetal1", 31.84, 675.0],
  ["TopMetal1", 31.84, 825.0],
  ["TopMetal1", 31.84, 975.0],
  ["TopMetal1", 31.84, 1125.0]
]
sources.VSS = [
  ["TopMetal1", 1257.92, 1125.0],
  ["TopMetal1", 1257.92, 975.0],
  ["TopMetal1", 1973.84, 75.0],
  ["TopMetal1", 1973.84, 225.0],
  ["TopMetal1", 1973.84, 375.0],
  ["TopMetal1", 1973.84, 525.0],
  ["TopMetal1", 1973.84, 675.0],
  ["TopMetal1", 1973.84, 825.0],
  ["TopMetal1", 1973.84, 975.0],
  ["TopMetal1", 1973.84, 1125.0],
  ["TopMetal1", 1898.84, 75.0],
  ["TopMetal1", 1898.84, 225.0],
  ["TopMetal1", 1898.84, 375.0],
  ["TopMetal1", 1898.84, 525.0],
  ["TopMetal1", 1898.84, 675.0],
  ["TopMetal1", 1898.84, 825.0],
  ["TopMetal1", 1898.84, 975.0],
  ["TopMetal1", 1898.84, 1125.0],
  ["TopMetal1", 1823.84, 75.0],
  ["TopMetal1", 1823.84, 225.0],
  ["TopMetal1", 1823.84, 375.0],
  ["TopMetal1", 1823.84, 525.0],
  ["TopMetal1", 1823.84, 675.0],
  ["TopMetal1", 1823.84, 825.0],
  ["TopMetal1", 1823.84, 975.0],
  ["TopMetal1", 1823.84, 1125.0],
  ["TopMetal1", 1748.84, 75.0],
  ["TopMetal1", 1748.84, 225.0],
  ["TopMetal1", 1748.84, 375.0],
  ["TopMetal1", 1748.84, 525.0],
  ["TopMetal1", 1748.84, 675.0],
  ["TopMetal1", 1748.84, 825.0],
  ["TopMetal1", 1748.84, 975.0],
  ["TopMetal1", 1748.84, 1125.0],
  ["TopMetal1", 1673.84, 75.0],
  ["TopMetal1", 1673.84, 225.0],
  ["TopMetal1", 1673.84, 375.0],
  ["TopMetal1", 1673.84, 525.0],
  ["TopMetal1", 1673.84, 675.0],
  ["TopMetal1", 1673.84, 825.0],
  ["TopMetal1", 1673.84, 975.0],
  ["TopMetal1", 1673.84, 1125.0],
  ["TopMetal1", 1598.84, 75.0],
  ["TopMetal1", 1598.84, 225.0],
  ["TopMetal1", 1598.84, 375.0],
  ["TopMetal1", 1598.84, 525.0],
  ["TopMetal1", 1598.84, 675.0],
  ["TopMetal1", 1598.84, 825.0],
  ["TopMetal1", 1598.84, 975.0],
  ["TopMetal1", 1598.84, 1125.0],
  ["TopMetal1", 1523.84, 75.0],
  ["TopMetal1", 1523.84, 225.0],
  ["TopMetal1", 1523.84, 375.0],
  ["TopMetal1", 1523.84, 525.0],
  ["TopMetal1", 1523.84, 675.0],
  ["TopMetal1", 1523.84, 825.0],
  ["TopMetal1", 1523.84, 975.0],
  ["TopMetal1", 1523.84, 1125.0],
  ["TopMetal1", 1448.84, 75.0],
  ["TopMetal1", 1448.84, 225.0],
  ["TopMetal1", 1448.84, 375.0],
  ["TopMetal1", 1448.84, 525.0],
  ["TopMetal1", 1448.84, 675.0],
  ["TopMetal1", 1448.84, 825.0],
  ["TopMetal1", 1448.84, 975.0],
  ["TopMetal1", 1448.84, 1125.0],
  ["TopMetal1", 1373.84, 75.0],
  ["TopMetal1", 1373.84, 225.0],
  ["TopMetal1", 1373.84, 375.0],
  ["TopMetal1", 1373.84, 525.0],
  ["TopMetal1", 1373.84, 675.0],
  ["TopMetal1", 1373.84, 825.0],
  ["TopMetal1", 1373.84, 975.0],
  ["TopMetal1", 1373.84, 1125.0],
  ["TopMetal1", 1298.84, 75.0],
  ["TopMetal1", 1298.84, 225.0],
  ["TopMetal1", 1298.84, 375.0],
  ["TopMetal1", 1298.84, 525.0],
  ["TopMetal1", 1298.84, 675.0],
  ["TopMetal1", 1298.84, 825.0],
  ["TopMetal1", 1298.84, 975.0],
  ["TopMetal1", 1298.84, 1125.0],
  ["TopMetal1", 1223.84, 75.0],
  ["TopMetal1", 1223.84, 225.0],
  ["TopMetal1", 1223.84, 375.0],
  ["TopMetal1", 1223.84, 525.0],
  ["TopMetal1", 1223.84, 675.0],
  ["TopMetal1", 1223.84, 825.0],
  ["TopMetal1", 1223.84, 975.0],
  ["TopMetal1", 1223.84, 1125.0],
  ["TopMetal1", 1148.84, 75.0],
  ["TopMetal1", 1148.84, 225.0],
  ["TopMetal1", 1148.84, 375.0],
  ["TopMetal1", 1148.84, 525.0],
  ["TopMetal1", 1148.84, 675.0],
  ["TopMetal1", 1148.84, 825.0],
  ["TopMetal1", 1148.84, 975.0],
  ["TopMetal1", 1148.84, 1125.0],
  ["TopMetal1", 1073.84, 75.0],
  ["TopMetal1", 1073.84, 225.0],
  ["TopMetal1", 1073.84, 375.0],
  ["TopMetal1", 1073.84, 525.0],
  ["TopMetal1", 1073.84, 675.0],
  ["TopMetal1", 1073.84, 825.0],
  ["TopMetal1", 1073.84, 975.0],
  ["TopMetal1", 1073.84, 1125.0],
  ["TopMetal1", 998.84, 75.0],
  ["TopMetal1", 998.84, 225.0],
  ["TopMetal1", 998.84, 375.0],
  ["TopMetal1", 998.84, 525.0],
  ["TopMetal1", 998.84, 675.0],
  ["TopMetal1", 998.84, 825.0],
  ["TopMetal1", 998.84, 975.0],
  ["TopMetal1", 998.84, 1125.0],
  ["TopMetal1", 923.84, 75.0],
  ["TopMetal1", 923.84, 225.0],
  ["TopMetal1", 923.84, 375.0],
  ["TopMetal1", 923.84, 525.0],
  ["TopMetal1", 923.84, 675.0],
  ["TopMetal1", 923.84, 825.0],
  ["TopMetal1", 923.84, 975.0],
  ["TopMetal1", 923.84, 1125.0],
  ["TopMetal1", 848.84, 75.0],
  ["TopMetal1", 848.84, 225.0],
  ["TopMetal1", 848.84, 375.0],
  ["TopMetal1", 848.84, 525.0],
  ["TopMetal1", 848.84, 675.0],
  ["TopMetal1", 848.84, 825.0],
  ["TopMetal1", 848.84, 975.0],
  ["TopMetal1", 848.84, 1125.0],
  ["TopMetal1", 773.84, 75.0],
  ["TopMetal1", 773.84, 225.0],
  ["TopMetal1", 773.84, 375.0],
  ["TopMetal1", 773.84, 525.0],
  ["TopMetal1", 773.84, 675.0],
  ["TopMetal1", 773.84, 825.0],
  ["TopMetal1", 773.84, 975.0],
  ["TopMetal1", 773.84, 1125.0],
  ["TopMetal1", 698.84, 75.0],
  ["TopMetal1", 698.84, 225.0],
  ["TopMetal1", 698.84, 375.0],
  ["TopMetal1", 698.84, 525.0],
  ["TopMetal1", 698.84, 675.0],
  ["TopMetal1", 698.84, 825.0],
  ["TopMetal1", 698.84, 975.0],
  ["TopMetal1", 698.84, 1125.0],
  ["TopMetal1", 623.84, 75.0],
  ["TopMetal1", 623.84, 225.0],
  ["TopMetal1", 623.84, 375.0],
  ["TopMetal1", 623.84, 525.0],
  ["TopMetal1", 623.84, 675.0],
  ["TopMetal1", 623.84, 825.0],
  ["TopMetal1", 623.84, 975.0],
  ["TopMetal1", 623.84, 1125.0],
  ["TopMetal1", 548.84, 75.0],
  ["TopMetal1", 548.84, 225.0],
  ["TopMetal1", 548.84, 375.0],
  ["TopMetal1", 548.84, 525.0],
  ["TopMetal1", 548.84, 675.0],
  ["TopMetal1", 548.84, 825.0],
  ["TopMetal1", 548.84, 975.0],
  ["TopMetal1", 548.84, 1125.0],
  ["TopMetal1", 473.84, 75.0],
  ["TopMetal1", 473.84, 225.0],
  ["TopMetal1", 473.84, 375.0],
  ["TopMetal1", 473.84, 525.0],
  ["TopMetal1", 473.84, 675.0],
  ["TopMetal1", 473.84, 825.0],
  ["TopMetal1", 473.84, 975.0],
  ["TopMetal1", 473.84, 1125.0],
  ["TopMetal1", 398.84, 75.0],
  ["TopMetal1", 398.84, 225.0],
  ["TopMetal1", 398.84, 375.0],
  ["TopMetal1", 398.84, 525.0],
  ["TopMetal1", 398.84, 675.0],
  ["TopMetal1", 398.84, 825.0],
  ["TopMetal1", 398.84, 975.0],
  ["TopMetal1", 398.84, 1125.0],
  ["TopMetal1", 323.84, 75.0],
  ["TopMetal1", 323.84, 225.0],
  ["TopMetal1", 323.84, 375.0],
  ["TopMetal1", 323.84, 525.0],
  ["TopMetal1", 323.84, 675.0],
  ["TopMetal1", 323.84, 825.0],
  ["TopMetal1", 323.84, 975.0],
  ["TopMetal1", 323.84, 1125.0],
  ["TopMetal1", 248.84, 75.0],
  ["TopMetal1", 248.84, 225.0],
  ["TopMetal1", 248.84, 375.0],
  ["TopMetal1", 248.84, 525.0],
  ["TopMetal1", 248.84, 675.0],
  ["TopMetal1", 248.84, 825.0],
  ["TopMetal1", 248.84, 975.0],
  ["TopMetal1", 248.84, 1125.0],
  ["TopMetal1", 173.84, 75.0],
  ["TopMetal1", 173.84, 225.0],
  ["TopMetal1", 173.84, 375.0],
  ["TopMetal1", 173.84, 525.0],
  ["TopMetal1", 173.84, 675.0],
  ["TopMetal1", 173.84, 825.0],
  ["TopMetal1", 173.84, 975.0],
  ["TopMetal1", 173.84, 1125.0],
  ["TopMetal1", 98.84, 75.0],
  ["TopMetal1", 98.84, 225.0],
  ["TopMetal1", 98.84, 375.0],
  ["TopMetal1", 98.84, 525.0],
  ["TopMetal1", 98.84, 675.0],
  ["TopMetal1", 98.84, 825.0],
  ["TopMetal1", 98.84, 975.0],
  ["TopMetal1", 98.84, 1125.0],
  ["TopMetal1", 23.84, 75.0],
  ["TopMetal1", 23.84, 225.0],
  ["TopMetal1", 23.84, 375.0],
  ["TopMetal1", 23.84, 525.0],
  ["TopMetal1", 23.84, 675.0],
  ["TopMetal1", 23.84, 825.0],
  ["TopMetal1", 23.84, 975.0],
  ["TopMetal1", 23.84, 1125.0]
]
