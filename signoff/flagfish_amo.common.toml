# POWER
# The bump pads feed the grid through the M9 strap segments under them, as points
# 2 um apart along each strap (flow/power_sources.tcl writes these lines from the
# routed grid). The register file's power is each grade's limit, an estimate.
[power]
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

# FAULTS OF OUR OWN CHECKS
# Each fault damages a built file in the copy of the project and runs one of the
# checks that make signoff adds to the sign-off run. The commands name the damaged
# file's target with --assume-old, so that make checks the damaged file instead of
# building it again from its sources. needs keeps the large built files in the
# copy, because the project with its build is over 3 GB.

# Floorplan check after placement
[[fault]]
name = "lane_flop_outside_placed"
build = "make fault-lane_flop_outside"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "outside the slice region of lane 3"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "pin_wrong_edge"
build = "make fault-pin_wrong_edge"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "pin in_valid is on the north side, not west"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "pin_above_m7"
build = "make fault-pin_above_m7"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "pin apb_psel lies above M7"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "band_over_limit"
build = "make fault-band_over_limit"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "FAIL lane 7 band utilization"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "starting_utilization"
build = "sed -i 's/^utilization .*/utilization 0.45/' build/flow/outline.txt"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "starting utilization is 45.0%, not 54%"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "macro_turned"
build = "make fault-macro_turned"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "is turned R0, not MY"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "keepout_cell"
build = "make fault-keepout_cell"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "lies in the hold keep-out of macro"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "scan_out_cut"
build = "make fault-scan_out_cut"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "chain 3 does not reach scan_out[3]"
needs = ["build/flow/place.odb"]
release = true

[[fault]]
name = "pad_column_straps"
build = "make fault-pad_column_straps"
command = "make --assume-old=build/flow/place.odb check-floorplan"
says = "0 VDD M9 straps lie under the pad column at 10.0 um"
needs = ["build/flow/place.odb"]
release = true

# Floorplan check on the final database
[[fault]]
name = "lane_flop_outside_routed"
build = "make fault-lane_flop_outside FAULT_DB=build/flow/final.odb"
command = "make --assume-old=build/flow/final.def check-routed"
says = "outside the slice region of lane 3"
needs = ["build/flow/final.odb"]
release = true

# SLVT share of the final netlist
# Every LVT cell becomes its SLVT twin, which gives a share of 100%.
[[fault]]
name = "slvt_everywhere"
build = "sed -i 's/_ASAP7_75t_L /_ASAP7_75t_SL /' build/flow/final.v"
command = "make --assume-old=build/flow/final.def check-vt-final"
says = "100.0% (limit 32%)"
needs = ["build/flow/final.v"]
release = true

# Reset X in the RTL
[[fault]]
patch = "tests/faults/flush_reset_dropped.patch"
command = "make check-reset-x"
says = "flush_ready is unknown"
release = true

# ERRORS flag in the RTL
# The fault lets an error event win over a clear in the same cycle.
[[fault]]
name = "errors_event_wins"
build = "python3 tests/faults/errors_event_wins.py rtl/flagfish_regs.sv"
command = "make check-errors-flag"
says = "ERRORS FLAG FAIL:"
release = true

# Scan shift through the final netlist
[[fault]]
name = "clock_gate_test_off"
build = "python3 tests/faults/clock_gate_test_off.py build/flow/final.v"
command = "make --assume-old=build/flow/final.def check-scan-final"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/final.v"]
release = true

# Macro clock gates in the final netlist
[[fault]]
name = "macro_gate_open"
build = "python3 tests/faults/macro_gate_open.py build/flow/final.v"
command = "make --assume-old=build/flow/final.def check-macro-clocks"
says = "MACRO CLOCKS FAIL u_store.gen_macro[2].u_sram.u_macro/rclk: rising edge in an idle cycle"
needs = ["build/flow/final.v"]
release = true

# Spares in the final layout
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_moved.py build/flow/final.def"
command = "make --assume-old=build/flow/final.def --assume-old=build/flow/spares.txt check-spares"
says = "spare_lane3_g1_xor_0 moved from"
needs = ["build/flow/final.def", "build/flow/final.v", "build/flow/spares.txt"]
release = true

[[fault]]
name = "spare_apb_reclocked"
build = "python3 tests/faults/spare_apb_reclocked.py build/flow/final.v"
command = "make --assume-old=build/flow/final.def --assume-old=build/flow/spares.txt check-spares"
says = "spare_apb_g0_dff_0/CLK is not clocked by apb_clk"
needs = ["build/flow/final.def", "build/flow/final.v", "build/flow/spares.txt"]
release = true

# HAND-OFF VIEWS
# The committed abstract and timing models equal those built from this layout.
[[rebuilt]]
committed = "views/flagfish_amo.lef"
built = "build/handoff/flagfish_amo.lef"

[[rebuilt]]
committed = "views/flagfish_amo_*.lib"
built = "build/handoff/flagfish_amo_*.lib"
