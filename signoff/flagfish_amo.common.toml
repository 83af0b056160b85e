# POWER
# The bump pads feed the grid through the M9 strap segments under them, as points
# 2 um apart along each strap (flow/power_sources.tcl writes these lines from the
# routed grid). The register file draws 2 mW, an estimate.
[power]
macro_mw.fakeregfile_32x46 = 2.0
sources.VDD = [
  ["M9", 16.000, 3.000],
  ["M9", 16.000, 5.000],
  ["M9", 16.000, 7.000],
  ["M9", 16.000, 9.000],
  ["M9", 16.000, 11.000],
  ["M9", 16.000, 13.000],
  ["M9", 16.000, 15.000],
  ["M9", 16.000, 17.000],
  ["M9", 12.000, 3.000],
  ["M9", 12.000, 5.000],
  ["M9", 12.000, 7.000],
  ["M9", 12.000, 9.000],
  ["M9", 12.000, 11.000],
  ["M9", 12.000, 13.000],
  ["M9", 12.000, 15.000],
  ["M9", 12.000, 17.000],
  ["M9", 8.000, 3.000],
  ["M9", 8.000, 5.000],
  ["M9", 8.000, 7.000],
  ["M9", 8.000, 9.000],
  ["M9", 8.000, 11.000],
  ["M9", 8.000, 13.000],
  ["M9", 8.000, 15.000],
  ["M9", 8.000, 17.000],
  ["M9", 4.000, 3.000],
  ["M9", 4.000, 5.000],
  ["M9", 4.000, 7.000],
  ["M9", 4.000, 9.000],
  ["M9", 4.000, 11.000],
  ["M9", 4.000, 13.000],
  ["M9", 4.000, 15.000],
  ["M9", 4.000, 17.000],
  ["M9", 16.000, 43.000],
  ["M9", 16.000, 45.000],
  ["M9", 16.000, 47.000],
  ["M9", 16.000, 49.000],
  ["M9", 16.000, 51.000],
  ["M9", 16.000, 53.000],
  ["M9", 16.000, 55.000],
  ["M9", 16.000, 57.000],
  ["M9", 12.000, 43.000],
  ["M9", 12.000, 45.000],
  ["M9", 12.000, 47.000],
  ["M9", 12.000, 49.000],
  ["M9", 12.000, 51.000],
  ["M9", 12.000, 53.000],
  ["M9", 12.000, 55.000],
  ["M9", 12.000, 57.000],
  ["M9", 8.000, 43.000],
  ["M9", 8.000, 45.000],
  ["M9", 8.000, 47.000],
  ["M9", 8.000, 49.000],
  ["M9", 8.000, 51.000],
  ["M9", 8.000, 53.000],
  ["M9", 8.000, 55.000],
  ["M9", 8.000, 57.000],
  ["M9", 4.000, 43.000],
  ["M9", 4.000, 45.000],
  ["M9", 4.000, 47.000],
  ["M9", 4.000, 49.000],
  ["M9", 4.000, 51.000],
  ["M9", 4.000, 53.000],
  ["M9", 4.000, 55.000],
  ["M9", 4.000, 57.000],
  ["M9", 16.000, 83.000],
  ["M9", 16.000, 85.000],
  ["M9", 16.000, 87.000],
  ["M9", 16.000, 89.000],
  ["M9", 16.000, 91.000],
  ["M9", 16.000, 93.000],
  ["M9", 16.000, 95.000],
  ["M9", 16.000, 97.000],
  ["M9", 12.000, 83.000],
  ["M9", 12.000, 85.000],
  ["M9", 12.000, 87.000],
  ["M9", 12.000, 89.000],
  ["M9", 12.000, 91.000],
  ["M9", 12.000, 93.000],
  ["M9", 12.000, 95.000],
  ["M9", 12.000, 97.000],
  ["M9", 8.000, 83.000],
  ["M9", 8.000, 85.000],
  ["M9", 8.000, 87.000],
  ["M9", 8.000, 89.000],
  ["M9", 8.000, 91.000],
  ["M9", 8.000, 93.000],
  ["M9", 8.000, 95.000],
  ["M9", 8.000, 97.000],
  ["M9", 4.000, 83.000],
  ["M9", 4.000, 85.000],
  ["M9", 4.000, 87.000],
  ["M9", 4.000, 89.000],
  ["M9", 4.000, 91.000],
  ["M9", 4.000, 93.000],
  ["M9", 4.000, 95.000],
  ["M9", 4.000, 97.000],
  ["M9", 16.000, 123.000],
  ["M9", 16.000, 125.000],
  ["M9", 16.000, 127.000],
  ["M9", 16.000, 129.000],
  ["M9", 16.000, 131.000],
  ["M9", 16.000, 133.000],
  ["M9", 16.000, 135.000],
  ["M9", 16.000, 137.000],
  ["M9", 12.000, 123.000],
  ["M9", 12.000, 125.000],
  ["M9", 12.000, 127.000],
  ["M9", 12.000, 129.000],
  ["M9", 12.000, 131.000],
  ["M9", 12.000, 133.000],
  ["M9", 12.000, 135.000],
  ["M9", 12.000, 137.000],
  ["M9", 8.000, 123.000],
  ["M9", 8.000, 125.000],
  ["M9", 8.000, 127.000],
  ["M9", 8.000, 129.000],
  ["M9", 8.000, 131.000],
  ["M9", 8.000, 133.000],
  ["M9", 8.000, 135.000],
  ["M9", 8.000, 137.000],
  ["M9", 4.000, 123.000],
  ["M9", 4.000, 125.000],
  ["M9", 4.000, 127.000],
  ["M9", 4.000, 129.000],
  ["M9", 4.000, 131.000],
  ["M9", 4.000, 133.000],
  ["M9", 4.000, 135.000],
  ["M9", 4.000, 137.000],
  ["M9", 56.000, 3.000],
  ["M9", 56.000, 5.000],
  ["M9", 56.000, 7.000],
  ["M9", 56.000, 9.000],
  ["M9", 56.000, 11.000],
  ["M9", 56.000, 13.000],
  ["M9", 56.000, 15.000],
  ["M9", 56.000, 17.000],
  ["M9", 52.000, 3.000],
  ["M9", 52.000, 5.000],
  ["M9", 52.000, 7.000],
  ["M9", 52.000, 9.000],
  ["M9", 52.000, 11.000],
  ["M9", 52.000, 13.000],
  ["M9", 52.000, 15.000],
  ["M9", 52.000, 17.000],
  ["M9", 48.000, 3.000],
  ["M9", 48.000, 5.000],
  ["M9", 48.000, 7.000],
  ["M9", 48.000, 9.000],
  ["M9", 48.000, 11.000],
  ["M9", 48.000, 13.000],
  ["M9", 48.000, 15.000],
  ["M9", 48.000, 17.000],
  ["M9", 44.000, 3.000],
  ["M9", 44.000, 5.000],
  ["M9", 44.000, 7.000],
  ["M9", 44.000, 9.000],
  ["M9", 44.000, 11.000],
  ["M9", 44.000, 13.000],
  ["M9", 44.000, 15.000],
  ["M9", 44.000, 17.000],
  ["M9", 56.000, 43.000],
  ["M9", 56.000, 45.000],
  ["M9", 56.000, 47.000],
  ["M9", 56.000, 49.000],
  ["M9", 56.000, 51.000],
  ["M9", 56.000, 53.000],
  ["M9", 56.000, 55.000],
  ["M9", 56.000, 57.000],
  ["M9", 52.000, 43.000],
  ["M9", 52.000, 45.000],
  ["M9", 52.000, 47.000],
  ["M9", 52.000, 49.000],
  ["M9", 52.000, 51.000],
  ["M9", 52.000, 53.000],
  ["M9", 52.000, 55.000],
  ["M9", 52.000, 57.000],
  ["M9", 48.000, 43.000],
  ["M9", 48.000, 45.000],
  ["M9", 48.000, 47.000],
  ["M9", 48.000, 49.000],
  ["M9", 48.000, 51.000],
  ["M9", 48.000, 53.000],
  ["M9", 48.000, 55.000],
  ["M9", 48.000, 57.000],
  ["M9", 44.000, 43.000],
  ["M9", 44.000, 45.000],
  ["M9", 44.000, 47.000],
  ["M9", 44.000, 49.000],
  ["M9", 44.000, 51.000],
  ["M9", 44.000, 53.000],
  ["M9", 44.000, 55.000],
  ["M9", 44.000, 57.000],
  ["M9", 56.000, 83.000],
  ["M9", 56.000, 85.000],
  ["M9", 56.000, 87.000],
  ["M9", 56.000, 89.000],
  ["M9", 56.000, 91.000],
  ["M9", 56.000, 93.000],
  ["M9", 56.000, 95.000],
  ["M9", 56.000, 97.000],
  ["M9", 52.000, 83.000],
  ["M9", 52.000, 85.000],
  ["M9", 52.000, 87.000],
  ["M9", 52.000, 89.000],
  ["M9", 52.000, 91.000],
  ["M9", 52.000, 93.000],
  ["M9", 52.000, 95.000],
  ["M9", 52.000, 97.000],
  ["M9", 48.000, 83.000],
  ["M9", 48.000, 85.000],
  ["M9", 48.000, 87.000],
  ["M9", 48.000, 89.000],
  ["M9", 48.000, 91.000],
  ["M9", 48.000, 93.000],
  ["M9", 48.000, 95.000],
  ["M9", 48.000, 97.000],
  ["M9", 44.000, 83.000],
  ["M9", 44.000, 85.000],
  ["M9", 44.000, 87.000],
  ["M9", 44.000, 89.000],
  ["M9", 44.000, 91.000],
  ["M9", 44.000, 93.000],
  ["M9", 44.000, 95.000],
  ["M9", 44.000, 97.000],
  ["M9", 56.000, 123.000],
  ["M9", 56.000, 125.000],
  ["M9", 56.000, 127.000],
  ["M9", 56.000, 129.000],
  ["M9", 56.000, 131.000],
  ["M9", 56.000, 133.000],
  ["M9", 56.000, 135.000],
  ["M9", 56.000, 137.000],
  ["M9", 52.000, 123.000],
  ["M9", 52.000, 125.000],
  ["M9", 52.000, 127.000],
  ["M9", 52.000, 129.000],
  ["M9", 52.000, 131.000],
  ["M9", 52.000, 133.000],
  ["M9", 52.000, 135.000],
  ["M9", 52.000, 137.000],
  ["M9", 48.000, 123.000],
  ["M9", 48.000, 125.000],
  ["M9", 48.000, 127.000],
  ["M9", 48.000, 129.000],
  ["M9", 48.000, 131.000],
  ["M9", 48.000, 133.000],
  ["M9", 48.000, 135.000],
  ["M9", 48.000, 137.000],
  ["M9", 44.000, 123.000],
  ["M9", 44.000, 125.000],
  ["M9", 44.000, 127.000],
  ["M9", 44.000, 129.000],
  ["M9", 44.000, 131.000],
  ["M9", 44.000, 133.000],
  ["M9", 44.000, 135.000],
  ["M9", 44.000, 137.000],
]
sources.VSS = [
  ["M9", 36.000, 23.000],
  ["M9", 36.000, 25.000],
  ["M9", 36.000, 27.000],
  ["M9", 36.000, 29.000],
  ["M9", 36.000, 31.000],
  ["M9", 36.000, 33.000],
  ["M9", 36.000, 35.000],
  ["M9", 36.000, 37.000],
  ["M9", 32.000, 23.000],
  ["M9", 32.000, 25.000],
  ["M9", 32.000, 27.000],
  ["M9", 32.000, 29.000],
  ["M9", 32.000, 31.000],
  ["M9", 32.000, 33.000],
  ["M9", 32.000, 35.000],
  ["M9", 32.000, 37.000],
  ["M9", 28.000, 23.000],
  ["M9", 28.000, 25.000],
  ["M9", 28.000, 27.000],
  ["M9", 28.000, 29.000],
  ["M9", 28.000, 31.000],
  ["M9", 28.000, 33.000],
  ["M9", 28.000, 35.000],
  ["M9", 28.000, 37.000],
  ["M9", 24.000, 23.000],
  ["M9", 24.000, 25.000],
  ["M9", 24.000, 27.000],
  ["M9", 24.000, 29.000],
  ["M9", 24.000, 31.000],
  ["M9", 24.000, 33.000],
  ["M9", 24.000, 35.000],
  ["M9", 24.000, 37.000],
  ["M9", 36.000, 63.000],
  ["M9", 36.000, 65.000],
  ["M9", 36.000, 67.000],
  ["M9", 36.000, 69.000],
  ["M9", 36.000, 71.000],
  ["M9", 36.000, 73.000],
  ["M9", 36.000, 75.000],
  ["M9", 36.000, 77.000],
  ["M9", 32.000, 63.000],
  ["M9", 32.000, 65.000],
  ["M9", 32.000, 67.000],
  ["M9", 32.000, 69.000],
  ["M9", 32.000, 71.000],
  ["M9", 32.000, 73.000],
  ["M9", 32.000, 75.000],
  ["M9", 32.000, 77.000],
  ["M9", 28.000, 63.000],
  ["M9", 28.000, 65.000],
  ["M9", 28.000, 67.000],
  ["M9", 28.000, 69.000],
  ["M9", 28.000, 71.000],
  ["M9", 28.000, 73.000],
  ["M9", 28.000, 75.000],
  ["M9", 28.000, 77.000],
  ["M9", 24.000, 63.000],
  ["M9", 24.000, 65.000],
  ["M9", 24.000, 67.000],
  ["M9", 24.000, 69.000],
  ["M9", 24.000, 71.000],
  ["M9", 24.000, 73.000],
  ["M9", 24.000, 75.000],
  ["M9", 24.000, 77.000],
  ["M9", 36.000, 103.000],
  ["M9", 36.000, 105.000],
  ["M9", 36.000, 107.000],
  ["M9", 36.000, 109.000],
  ["M9", 36.000, 111.000],
  ["M9", 36.000, 113.000],
  ["M9", 36.000, 115.000],
  ["M9", 36.000, 117.000],
  ["M9", 32.000, 103.000],
  ["M9", 32.000, 105.000],
  ["M9", 32.000, 107.000],
  ["M9", 32.000, 109.000],
  ["M9", 32.000, 111.000],
  ["M9", 32.000, 113.000],
  ["M9", 32.000, 115.000],
  ["M9", 32.000, 117.000],
  ["M9", 28.000, 103.000],
  ["M9", 28.000, 105.000],
  ["M9", 28.000, 107.000],
  ["M9", 28.000, 109.000],
  ["M9", 28.000, 111.000],
  ["M9", 28.000, 113.000],
  ["M9", 28.000, 115.000],
  ["M9", 28.000, 117.000],
  ["M9", 24.000, 103.000],
  ["M9", 24.000, 105.000],
  ["M9", 24.000, 107.000],
  ["M9", 24.000, 109.000],
  ["M9", 24.000, 111.000],
  ["M9", 24.000, 113.000],
  ["M9", 24.000, 115.000],
  ["M9", 24.000, 117.000],
  ["M9", 36.000, 143.000],
  ["M9", 36.000, 145.000],
  ["M9", 36.000, 147.000],
  ["M9", 36.000, 149.000],
  ["M9", 36.000, 151.000],
  ["M9", 32.000, 143.000],
  ["M9", 32.000, 145.000],
  ["M9", 32.000, 147.000],
  ["M9", 32.000, 149.000],
  ["M9", 32.000, 151.000],
  ["M9", 28.000, 143.000],
  ["M9", 28.000, 145.000],
  ["M9", 28.000, 147.000],
  ["M9", 28.000, 149.000],
  ["M9", 28.000, 151.000],
  ["M9", 24.000, 143.000],
  ["M9", 24.000, 145.000],
  ["M9", 24.000, 147.000],
  ["M9", 24.000, 149.000],
  ["M9", 24.000, 151.000],
  ["M9", 72.000, 23.000],
  ["M9", 72.000, 25.000],
  ["M9", 72.000, 27.000],
  ["M9", 72.000, 29.000],
  ["M9", 72.000, 31.000],
  ["M9", 72.000, 33.000],
  ["M9", 72.000, 35.000],
  ["M9", 72.000, 37.000],
  ["M9", 68.000, 23.000],
  ["M9", 68.000, 25.000],
  ["M9", 68.000, 27.000],
  ["M9", 68.000, 29.000],
  ["M9", 68.000, 31.000],
  ["M9", 68.000, 33.000],
  ["M9", 68.000, 35.000],
  ["M9", 68.000, 37.000],
  ["M9", 64.000, 23.000],
  ["M9", 64.000, 25.000],
  ["M9", 64.000, 27.000],
  ["M9", 64.000, 29.000],
  ["M9", 64.000, 31.000],
  ["M9", 64.000, 33.000],
  ["M9", 64.000, 35.000],
  ["M9", 64.000, 37.000],
  ["M9", 72.000, 63.000],
  ["M9", 72.000, 65.000],
  ["M9", 72.000, 67.000],
  ["M9", 72.000, 69.000],
  ["M9", 72.000, 71.000],
  ["M9", 72.000, 73.000],
  ["M9", 72.000, 75.000],
  ["M9", 72.000, 77.000],
  ["M9", 68.000, 63.000],
  ["M9", 68.000, 65.000],
  ["M9", 68.000, 67.000],
  ["M9", 68.000, 69.000],
  ["M9", 68.000, 71.000],
  ["M9", 68.000, 73.000],
  ["M9", 68.000, 75.000],
  ["M9", 68.000, 77.000],
  ["M9", 64.000, 63.000],
  ["M9", 64.000, 65.000],
  ["M9", 64.000, 67.000],
  ["M9", 64.000, 69.000],
  ["M9", 64.000, 71.000],
  ["M9", 64.000, 73.000],
  ["M9", 64.000, 75.000],
  ["M9", 64.000, 77.000],
  ["M9", 72.000, 103.000],
  ["M9", 72.000, 105.000],
  ["M9", 72.000, 107.000],
  ["M9", 72.000, 109.000],
  ["M9", 72.000, 111.000],
  ["M9", 72.000, 113.000],
  ["M9", 72.000, 115.000],
  ["M9", 72.000, 117.000],
  ["M9", 68.000, 103.000],
  ["M9", 68.000, 105.000],
  ["M9", 68.000, 107.000],
  ["M9", 68.000, 109.000],
  ["M9", 68.000, 111.000],
  ["M9", 68.000, 113.000],
  ["M9", 68.000, 115.000],
  ["M9", 68.000, 117.000],
  ["M9", 64.000, 103.000],
  ["M9", 64.000, 105.000],
  ["M9", 64.000, 107.000],
  ["M9", 64.000, 109.000],
  ["M9", 64.000, 111.000],
  ["M9", 64.000, 113.000],
  ["M9", 64.000, 115.000],
  ["M9", 64.000, 117.000],
  ["M9", 72.000, 143.000],
  ["M9", 72.000, 145.000],
  ["M9", 72.000, 147.000],
  ["M9", 72.000, 149.000],
  ["M9", 72.000, 151.000],
  ["M9", 68.000, 143.000],
  ["M9", 68.000, 145.000],
  ["M9", 68.000, 147.000],
  ["M9", 68.000, 149.000],
  ["M9", 68.000, 151.000],
  ["M9", 64.000, 143.000],
  ["M9", 64.000, 145.000],
  ["M9", 64.000, 147.000],
  ["M9", 64.000, 149.000],
  ["M9", 64.000, 151.000],
]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on byte offsets, and the interface specification ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field is AGE_LIMIT[7:0]; unused register bits ignore writes (interface specification, Registers)"

# CLOCK DOMAIN CROSSINGS
# The APB side and the core registers meet through a four-phase handshake: the
# request and the acknowledge are levels, each synchronized by two flops, and the
# address and data beside them are held stable while they are high (interface
# specification, Registers; the bench's register run checks the handshake).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request", "u_regs.core_acknowledge"]
reason = "handshake levels, two flops each in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset pin into its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "asynchronous reset pin into its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_in_reset"]
reason = "core reset status, a level set by the core reset, synchronized by two flops on the APB side, where it answers PSLVERR while high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_write_data", "u_apb.apb_address", "u_apb.apb_write"]
to = ["u_regs.age_limit", "u_regs.clear", "u_regs.open_limit", "u_regs.core_error", "u_regs.core_read_data"]
reason = "held while the synchronized request is high; the core side takes them only on its rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_error", "u_regs.core_read_data"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "held while the synchronized acknowledge is high; the APB side takes them only on its rising edge"
