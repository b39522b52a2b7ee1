include = "signoff/riu_top.limits.toml"
design = "designs/riu_top.json"

[files]
synth = "build/riu_top/synth/riu_top.v"
def = "build/riu_top/final/riu_top.def"
gds = "build/riu_top/final/riu_top.gds"

[power]
# supply bumps on the M9 straps, 50 um apart for each rail, each fed along 16 um of its strap
sources.VDD = [
  ["M9", 25.000, 17.000], ["M9", 25.000, 19.000], ["M9", 25.000, 21.000],
  ["M9", 25.000, 23.000], ["M9", 25.000, 25.000], ["M9", 25.000, 27.000],
  ["M9", 25.000, 29.000], ["M9", 25.000, 31.000], ["M9", 25.000, 33.000],
  ["M9", 25.000, 67.000], ["M9", 25.000, 69.000], ["M9", 25.000, 71.000],
  ["M9", 25.000, 73.000], ["M9", 25.000, 75.000], ["M9", 25.000, 77.000],
  ["M9", 25.000, 79.000], ["M9", 25.000, 81.000], ["M9", 25.000, 83.000],
  ["M9", 25.000, 117.000], ["M9", 25.000, 119.000], ["M9", 25.000, 121.000],
  ["M9", 25.000, 123.000], ["M9", 25.000, 125.000], ["M9", 25.000, 127.000],
  ["M9", 25.000, 129.000], ["M9", 25.000, 131.000], ["M9", 25.000, 133.000],
  ["M9", 25.000, 167.000], ["M9", 25.000, 169.000], ["M9", 25.000, 171.000],
  ["M9", 25.000, 173.000], ["M9", 25.000, 175.000], ["M9", 25.000, 177.000],
  ["M9", 25.000, 179.000], ["M9", 25.000, 181.000], ["M9", 25.000, 183.000],
  ["M9", 25.000, 217.000], ["M9", 25.000, 219.000], ["M9", 25.000, 221.000],
  ["M9", 25.000, 223.000], ["M9", 25.000, 225.000], ["M9", 25.000, 227.000],
  ["M9", 25.000, 229.000], ["M9", 25.000, 231.000], ["M9", 25.000, 233.000],
  ["M9", 25.000, 267.000], ["M9", 25.000, 269.000], ["M9", 25.000, 271.000],
  ["M9", 25.000, 273.000], ["M9", 25.000, 275.000], ["M9", 25.000, 277.000],
  ["M9", 25.000, 279.000], ["M9", 25.000, 281.000], ["M9", 25.000, 283.000],
  ["M9", 75.000, 17.000], ["M9", 75.000, 19.000], ["M9", 75.000, 21.000],
  ["M9", 75.000, 23.000], ["M9", 75.000, 25.000], ["M9", 75.000, 27.000],
  ["M9", 75.000, 29.000], ["M9", 75.000, 31.000], ["M9", 75.000, 33.000],
  ["M9", 75.000, 67.000], ["M9", 75.000, 69.000], ["M9", 75.000, 71.000],
  ["M9", 75.000, 73.000], ["M9", 75.000, 75.000], ["M9", 75.000, 77.000],
  ["M9", 75.000, 79.000], ["M9", 75.000, 81.000], ["M9", 75.000, 83.000],
  ["M9", 75.000, 117.000], ["M9", 75.000, 119.000], ["M9", 75.000, 121.000],
  ["M9", 75.000, 123.000], ["M9", 75.000, 125.000], ["M9", 75.000, 127.000],
  ["M9", 75.000, 129.000], ["M9", 75.000, 131.000], ["M9", 75.000, 133.000],
  ["M9", 75.000, 167.000], ["M9", 75.000, 169.000], ["M9", 75.000, 171.000],
  ["M9", 75.000, 173.000], ["M9", 75.000, 175.000], ["M9", 75.000, 177.000],
  ["M9", 75.000, 179.000], ["M9", 75.000, 181.000], ["M9", 75.000, 183.000],
  ["M9", 75.000, 217.000], ["M9", 75.000, 219.000], ["M9", 75.000, 221.000],
  ["M9", 75.000, 223.000], ["M9", 75.000, 225.000], ["M9", 75.000, 227.000],
  ["M9", 75.000, 229.000], ["M9", 75.000, 231.000], ["M9", 75.000, 233.000],
  ["M9", 75.000, 267.000], ["M9", 75.000, 269.000], ["M9", 75.000, 271.000],
  ["M9", 75.000, 273.000], ["M9", 75.000, 275.000], ["M9", 75.000, 277.000],
  ["M9", 75.000, 279.000], ["M9", 75.000, 281.000], ["M9", 75.000, 283.000],
  ["M9", 125.000, 17.000], ["M9", 125.000, 19.000], ["M9", 125.000, 21.000],
  ["M9", 125.000, 23.000], ["M9", 125.000, 25.000], ["M9", 125.000, 27.000],
  ["M9", 125.000, 29.000], ["M9", 125.000, 31.000], ["M9", 125.000, 33.000],
  ["M9", 125.000, 67.000], ["M9", 125.000, 69.000], ["M9", 125.000, 71.000],
  ["M9", 125.000, 73.000], ["M9", 125.000, 75.000], ["M9", 125.000, 77.000],
  ["M9", 125.000, 79.000], ["M9", 125.000, 81.000], ["M9", 125.000, 83.000],
  ["M9", 125.000, 117.000], ["M9", 125.000, 119.000], ["M9", 125.000, 121.000],
  ["M9", 125.000, 123.000], ["M9", 125.000, 125.000], ["M9", 125.000, 127.000],
  ["M9", 125.000, 129.000], ["M9", 125.000, 131.000], ["M9", 125.000, 133.000],
  ["M9", 125.000, 167.000], ["M9", 125.000, 169.000], ["M9", 125.000, 171.000],
  ["M9", 125.000, 173.000], ["M9", 125.000, 175.000], ["M9", 125.000, 177.000],
  ["M9", 125.000, 179.000], ["M9", 125.000, 181.000], ["M9", 125.000, 183.000],
  ["M9", 125.000, 217.000], ["M9", 125.000, 219.000], ["M9", 125.000, 221.000],
  ["M9", 125.000, 223.000], ["M9", 125.000, 225.000], ["M9", 125.000, 227.000],
  ["M9", 125.000, 229.000], ["M9", 125.000, 231.000], ["M9", 125.000, 233.000],
  ["M9", 125.000, 267.000], ["M9", 125.000, 269.000], ["M9", 125.000, 271.000],
  ["M9", 125.000, 273.000], ["M9", 125.000, 275.000], ["M9", 125.000, 277.000],
  ["M9", 125.000, 279.000], ["M9", 125.000, 281.000], ["M9", 125.000, 283.000],
  ["M9", 175.000, 17.000], ["M9", 175.000, 19.000], ["M9", 175.000, 21.000],
  ["M9", 175.000, 23.000], ["M9", 175.000, 25.000], ["M9", 175.000, 27.000],
  ["M9", 175.000, 29.000], ["M9", 175.000, 31.000], ["M9", 175.000, 33.000],
  ["M9", 175.000, 67.000], ["M9", 175.000, 69.000], ["M9", 175.000, 71.000],
  ["M9", 175.000, 73.000], ["M9", 175.000, 75.000], ["M9", 175.000, 77.000],
  ["M9", 175.000, 79.000], ["M9", 175.000, 81.000], ["M9", 175.000, 83.000],
  ["M9", 175.000, 117.000], ["M9", 175.000, 119.000], ["M9", 175.000, 121.000],
  ["M9", 175.000, 123.000], ["M9", 175.000, 125.000], ["M9", 175.000, 127.000],
  ["M9", 175.000, 129.000], ["M9", 175.000, 131.000], ["M9", 175.000, 133.000],
  ["M9", 175.000, 167.000], ["M9", 175.000, 169.000], ["M9", 175.000, 171.000],
  ["M9", 175.000, 173.000], ["M9", 175.000, 175.000], ["M9", 175.000, 177.000],
  ["M9", 175.000, 179.000], ["M9", 175.000, 181.000], ["M9", 175.000, 183.000],
  ["M9", 175.000, 217.000], ["M9", 175.000, 219.000], ["M9", 175.000, 221.000],
  ["M9", 175.000, 223.000], ["M9", 175.000, 225.000], ["M9", 175.000, 227.000],
  ["M9", 175.000, 229.000], ["M9", 175.000, 231.000], ["M9", 175.000, 233.000],
  ["M9", 175.000, 267.000], ["M9", 175.000, 269.000], ["M9", 175.000, 271.000],
  ["M9", 175.000, 273.000], ["M9", 175.000, 275.000], ["M9", 175.000, 277.000],
  ["M9", 175.000, 279.000], ["M9", 175.000, 281.000], ["M9", 175.000, 283.000],
  ["M9", 225.000, 17.000], ["M9", 225.000, 19.000], ["M9", 225.000, 21.000],
  ["M9", 225.000, 23.000], ["M9", 225.000, 25.000], ["M9", 225.000, 27.000],
  ["M9", 225.000, 29.000], ["M9", 225.000, 31.000], ["M9", 225.000, 33.000],
  ["M9", 225.000, 67.000], ["M9", 225.000, 69.000], ["M9", 225.000, 71.000],
  ["M9", 225.000, 73.000], ["M9", 225.000, 75.000], ["M9", 225.000, 77.000],
  ["M9", 225.000, 79.000], ["M9", 225.000, 81.000], ["M9", 225.000, 83.000],
  ["M9", 225.000, 117.000], ["M9", 225.000, 119.000], ["M9", 225.000, 121.000],
  ["M9", 225.000, 123.000], ["M9", 225.000, 125.000], ["M9", 225.000, 127.000],
  ["M9", 225.000, 129.000], ["M9", 225.000, 131.000], ["M9", 225.000, 133.000],
]
sources.VSS = [
  ["M9", 50.000, 42.000], ["M9", 50.000, 44.000], ["M9", 50.000, 46.000],
  ["M9", 50.000, 48.000], ["M9", 50.000, 50.000], ["M9", 50.000, 52.000],
  ["M9", 50.000, 54.000], ["M9", 50.000, 56.000], ["M9", 50.000, 58.000],
  ["M9", 50.000, 92.000], ["M9", 50.000, 94.000], ["M9", 50.000, 96.000],
  ["M9", 50.000, 98.000], ["M9", 50.000, 100.000], ["M9", 50.000, 102.000],
  ["M9", 50.000, 104.000], ["M9", 50.000, 106.000], ["M9", 50.000, 108.000],
  ["M9", 50.000, 142.000], ["M9", 50.000, 144.000], ["M9", 50.000, 146.000],
  ["M9", 50.000, 148.000], ["M9", 50.000, 150.000], ["M9", 50.000, 152.000],
  ["M9", 50.000, 154.000], ["M9", 50.000, 156.000], ["M9", 50.000, 158.000],
  ["M9", 50.000, 192.000], ["M9", 50.000, 194.000], ["M9", 50.000, 196.000],
  ["M9", 50.000, 198.000], ["M9", 50.000, 200.000], ["M9", 50.000, 202.000],
  ["M9", 50.000, 204.000], ["M9", 50.000, 206.000], ["M9", 50.000, 208.000],
  ["M9", 50.000, 242.000], ["M9", 50.000, 244.000], ["M9", 50.000, 246.000],
  ["M9", 50.000, 248.000], ["M9", 50.000, 250.000], ["M9", 50.000, 252.000],
  ["M9", 50.000, 254.000], ["M9", 50.000, 256.000], ["M9", 50.000, 258.000],
  ["M9", 100.000, 42.000], ["M9", 100.000, 44.000], ["M9", 100.000, 46.000],
  ["M9", 100.000, 48.000], ["M9", 100.000, 50.000], ["M9", 100.000, 52.000],
  ["M9", 100.000, 54.000], ["M9", 100.000, 56.000], ["M9", 100.000, 58.000],
  ["M9", 100.000, 92.000], ["M9", 100.000, 94.000], ["M9", 100.000, 96.000],
  ["M9", 100.000, 98.000], ["M9", 100.000, 100.000], ["M9", 100.000, 102.000],
  ["M9", 100.000, 104.000], ["M9", 100.000, 106.000], ["M9", 100.000, 108.000],
  ["M9", 100.000, 142.000], ["M9", 100.000, 144.000], ["M9", 100.000, 146.000],
  ["M9", 100.000, 148.000], ["M9", 100.000, 150.000], ["M9", 100.000, 152.000],
  ["M9", 100.000, 154.000], ["M9", 100.000, 156.000], ["M9", 100.000, 158.000],
  ["M9", 100.000, 192.000], ["M9", 100.000, 194.000], ["M9", 100.000, 196.000],
  ["M9", 100.000, 198.000], ["M9", 100.000, 200.000], ["M9", 100.000, 202.000],
  ["M9", 100.000, 204.000], ["M9", 100.000, 206.000], ["M9", 100.000, 208.000],
  ["M9", 100.000, 242.000], ["M9", 100.000, 244.000], ["M9", 100.000, 246.000],
  ["M9", 100.000, 248.000], ["M9", 100.000, 250.000], ["M9", 100.000, 252.000],
  ["M9", 100.000, 254.000], ["M9", 100.000, 256.000], ["M9", 100.000, 258.000],
  ["M9", 150.000, 42.000], ["M9", 150.000, 44.000], ["M9", 150.000, 46.000],
  ["M9", 150.000, 48.000], ["M9", 150.000, 50.000], ["M9", 150.000, 52.000],
  ["M9", 150.000, 54.000], ["M9", 150.000, 56.000], ["M9", 150.000, 58.000],
  ["M9", 150.000, 92.000], ["M9", 150.000, 94.000], ["M9", 150.000, 96.000],
  ["M9", 150.000, 98.000], ["M9", 150.000, 100.000], ["M9", 150.000, 102.000],
  ["M9", 150.000, 104.000], ["M9", 150.000, 106.000], ["M9", 150.000, 108.000],
  ["M9", 150.000, 142.000], ["M9", 150.000, 144.000], ["M9", 150.000, 146.000],
  ["M9", 150.000, 148.000], ["M9", 150.000, 150.000], ["M9", 150.000, 152.000],
  ["M9", 150.000, 154.000], ["M9", 150.000, 156.000], ["M9", 150.000, 158.000],
  ["M9", 150.000, 192.000], ["M9", 150.000, 194.000], ["M9", 150.000, 196.000],
  ["M9", 150.000, 198.000], ["M9", 150.000, 200.000], ["M9", 150.000, 202.000],
  ["M9", 150.000, 204.000], ["M9", 150.000, 206.000], ["M9", 150.000, 208.000],
  ["M9", 150.000, 242.000], ["M9", 150.000, 244.000], ["M9", 150.000, 246.000],
  ["M9", 150.000, 248.000], ["M9", 150.000, 250.000], ["M9", 150.000, 252.000],
  ["M9", 150.000, 254.000], ["M9", 150.000, 256.000], ["M9", 150.000, 258.000],
  ["M9", 200.000, 42.000], ["M9", 200.000, 44.000], ["M9", 200.000, 46.000],
  ["M9", 200.000, 48.000], ["M9", 200.000, 50.000], ["M9", 200.000, 52.000],
  ["M9", 200.000, 54.000], ["M9", 200.000, 56.000], ["M9", 200.000, 58.000],
  ["M9", 200.000, 92.000], ["M9", 200.000, 94.000], ["M9", 200.000, 96.000],
  ["M9", 200.000, 98.000], ["M9", 200.000, 100.000], ["M9", 200.000, 102.000],
  ["M9", 200.000, 104.000], ["M9", 200.000, 106.000], ["M9", 200.000, 108.000],
  ["M9", 200.000, 142.000], ["M9", 200.000, 144.000], ["M9", 200.000, 146.000],
  ["M9", 200.000, 148.000], ["M9", 200.000, 150.000], ["M9", 200.000, 152.000],
  ["M9", 200.000, 154.000], ["M9", 200.000, 156.000], ["M9", 200.000, 158.000],
  ["M9", 250.000, 42.000], ["M9", 250.000, 44.000], ["M9", 250.000, 46.000],
  ["M9", 250.000, 48.000], ["M9", 250.000, 50.000], ["M9", 250.000, 52.000],
  ["M9", 250.000, 54.000], ["M9", 250.000, 56.000], ["M9", 250.000, 58.000],
  ["M9", 250.000, 92.000], ["M9", 250.000, 94.000], ["M9", 250.000, 96.000],
  ["M9", 250.000, 98.000], ["M9", 250.000, 100.000], ["M9", 250.000, 102.000],
  ["M9", 250.000, 104.000], ["M9", 250.000, 106.000], ["M9", 250.000, 108.000],
  ["M9", 250.000, 142.000], ["M9", 250.000, 144.000], ["M9", 250.000, 146.000],
  ["M9", 250.000, 148.000], ["M9", 250.000, 150.000], ["M9", 250.000, 152.000],
  ["M9", 250.000, 154.000], ["M9", 250.000, 156.000], ["M9", 250.000, 158.000],
]

[[mode]]
name = "func"
sdc = ["constraints/riu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riu_top.shift.sdc"]

# rst_n is asserted at any time and released through the two-stage synchronizer in riu_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from outside the unit, released through riu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held high while the chains shift; its release is checked in the functional mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in during layout; the RTL declares the scan ports and ties scan_out low"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "riu_slice"
lef = "build/riu_slice/views/riu_slice.lef"
gds = "build/riu_slice/final/riu_slice.gds"
lib = { slow = "build/riu_slice/views/riu_slice_SS.lib", typical = "build/riu_slice/views/riu_slice_TT.lib", fast = "build/riu_slice/views/riu_slice_FF.lib" }

# Bits that the formats leave unused: a write's bits above the 38-bit page,
# the reserved fence bit, acknowledgment bits above the count, the byte
# offset of a register address, and write data above the widest register.
[[allow]]
what = "unread_input"
names = [
  "wr0_data[38]", "wr0_data[39]", "wr0_data[40]", "wr0_data[41]", "wr0_data[42]", "wr0_data[43]",
  "wr0_data[44]", "wr0_data[45]", "wr0_data[46]", "wr0_data[47]", "wr0_data[48]", "wr0_data[49]",
  "wr0_data[50]", "wr0_data[51]", "wr0_data[52]", "wr0_data[53]", "wr0_data[54]", "wr0_data[55]",
  "wr0_data[56]", "wr0_data[57]", "wr0_data[58]", "wr0_data[59]", "wr0_data[60]", "wr0_data[61]",
  "wr0_data[62]", "wr0_data[63]", "wr0_data[64]", "wr0_data[65]", "wr0_data[66]", "wr0_data[67]",
  "wr0_data[68]", "wr0_data[69]", "wr0_data[70]", "wr0_data[71]", "wr0_data[72]", "wr0_data[73]",
  "wr0_data[74]", "wr0_data[75]", "wr0_data[76]", "wr0_data[77]", "wr0_data[78]", "wr0_data[79]",
  "wr0_data[80]", "wr0_data[81]", "wr0_data[82]", "wr0_data[83]", "wr0_data[84]", "wr0_data[85]",
  "wr0_data[86]", "wr0_data[87]", "wr0_data[88]", "wr0_data[89]", "wr0_data[90]", "wr0_data[91]",
  "wr0_data[92]", "wr0_data[93]", "wr0_data[94]", "wr0_data[95]", "wr0_data[96]", "wr0_data[97]",
  "wr0_data[98]", "wr0_data[99]", "wr0_data[100]", "wr0_data[101]", "wr0_data[102]",
  "wr0_data[103]", "wr0_data[104]", "wr0_data[105]", "wr0_data[106]", "wr0_data[107]",
  "wr0_data[108]", "wr0_data[109]", "wr0_data[110]", "wr0_data[111]", "wr0_data[112]",
  "wr0_data[113]", "wr0_data[114]", "wr0_data[115]", "wr0_data[116]", "wr0_data[117]",
  "wr0_data[118]", "wr0_data[119]", "wr0_data[120]", "wr0_data[121]", "wr0_data[122]",
  "wr0_data[123]", "wr0_data[124]", "wr0_data[125]", "wr0_data[126]", "wr0_data[127]",
  "wr1_data[38]", "wr1_data[39]", "wr1_data[40]", "wr1_data[41]", "wr1_data[42]", "wr1_data[43]",
  "wr1_data[44]", "wr1_data[45]", "wr1_data[46]", "wr1_data[47]", "wr1_data[48]", "wr1_data[49]",
  "wr1_data[50]", "wr1_data[51]", "wr1_data[52]", "wr1_data[53]", "wr1_data[54]", "wr1_data[55]",
  "wr1_data[56]", "wr1_data[57]", "wr1_data[58]", "wr1_data[59]", "wr1_data[60]", "wr1_data[61]",
  "wr1_data[62]", "wr1_data[63]", "wr1_data[64]", "wr1_data[65]", "wr1_data[66]", "wr1_data[67]",
  "wr1_data[68]", "wr1_data[69]", "wr1_data[70]", "wr1_data[71]", "wr1_data[72]", "wr1_data[73]",
  "wr1_data[74]", "wr1_data[75]", "wr1_data[76]", "wr1_data[77]", "wr1_data[78]", "wr1_data[79]",
  "wr1_data[80]", "wr1_data[81]", "wr1_data[82]", "wr1_data[83]", "wr1_data[84]", "wr1_data[85]",
  "wr1_data[86]", "wr1_data[87]", "wr1_data[88]", "wr1_data[89]", "wr1_data[90]", "wr1_data[91]",
  "wr1_data[92]", "wr1_data[93]", "wr1_data[94]", "wr1_data[95]", "wr1_data[96]", "wr1_data[97]",
  "wr1_data[98]", "wr1_data[99]", "wr1_data[100]", "wr1_data[101]", "wr1_data[102]",
  "wr1_data[103]", "wr1_data[104]", "wr1_data[105]", "wr1_data[106]", "wr1_data[107]",
  "wr1_data[108]", "wr1_data[109]", "wr1_data[110]", "wr1_data[111]", "wr1_data[112]",
  "wr1_data[113]", "wr1_data[114]", "wr1_data[115]", "wr1_data[116]", "wr1_data[117]",
  "wr1_data[118]", "wr1_data[119]", "wr1_data[120]", "wr1_data[121]", "wr1_data[122]",
  "wr1_data[123]", "wr1_data[124]", "wr1_data[125]", "wr1_data[126]", "wr1_data[127]",
  "fence_data[63]", "ack_data[17]", "ack_data[18]", "ack_data[19]", "ack_data[20]", "ack_data[21]",
  "ack_data[22]", "ack_data[23]", "ack_data[24]", "ack_data[25]", "ack_data[26]", "ack_data[27]",
  "ack_data[28]", "ack_data[29]", "ack_data[30]", "ack_data[31]", "ack_data[32]", "ack_data[33]",
  "ack_data[34]", "ack_data[35]", "ack_data[36]", "ack_data[37]", "ack_data[38]", "ack_data[39]",
  "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]", "ack_data[44]", "ack_data[45]",
  "ack_data[46]", "ack_data[47]", "ack_data[48]", "ack_data[49]", "ack_data[50]", "ack_data[51]",
  "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]", "ack_data[56]", "ack_data[57]",
  "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]", "ack_data[62]", "ack_data[63]",
  "reg_addr[0]", "reg_addr[1]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "fields that doc/interface.rst defines as ignored or reserved"

# The flit format ends at bit 251; bits 255 to 252 are zero.
[[allow]]
what = "constant_output"
names = ["flit_data[252]", "flit_data[253]", "flit_data[254]", "flit_data[255]"]
reason = "bits 255 to 252 of a flit are zero by its format (doc/interface.rst)"
