include = "signoff/prf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_shift.sdc"]

# MACROS
# The kit's view carries a placeholder internal power, which the build-time
# copy leaves out. The limits add each macro's own figure instead.
[[macro]]
name = "fakeregfile_32x46"
lib = "build/views/fakeregfile_32x46.lib"
model = ["sim/fakeregfile_32x46.v"]

# POWER
# Feed points on the M9 straps under each 16 um bump pad, five along each
# strap, as the power grid stage reports them for the current outline.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 81.920, 56.805], ["M9", 81.920, 60.005], ["M9", 81.920, 63.205], ["M9", 81.920, 66.405], ["M9", 81.920, 69.605],
  ["M9", 80.800, 56.805], ["M9", 80.800, 60.005], ["M9", 80.800, 63.205], ["M9", 80.800, 66.405], ["M9", 80.800, 69.605],
  ["M9", 79.680, 56.805], ["M9", 79.680, 60.005], ["M9", 79.680, 63.205], ["M9", 79.680, 66.405], ["M9", 79.680, 69.605],
  ["M9", 78.560, 56.805], ["M9", 78.560, 60.005], ["M9", 78.560, 63.205], ["M9", 78.560, 66.405], ["M9", 78.560, 69.605],
  ["M9", 77.440, 56.805], ["M9", 77.440, 60.005], ["M9", 77.440, 63.205], ["M9", 77.440, 66.405], ["M9", 77.440, 69.605],
  ["M9", 76.320, 56.805], ["M9", 76.320, 60.005], ["M9", 76.320, 63.205], ["M9", 76.320, 66.405], ["M9", 76.320, 69.605],
  ["M9", 75.200, 56.805], ["M9", 75.200, 60.005], ["M9", 75.200, 63.205], ["M9", 75.200, 66.405], ["M9", 75.200, 69.605],
  ["M9", 74.080, 56.805], ["M9", 74.080, 60.005], ["M9", 74.080, 63.205], ["M9", 74.080, 66.405], ["M9", 74.080, 69.605],
  ["M9", 72.960, 56.805], ["M9", 72.960, 60.005], ["M9", 72.960, 63.205], ["M9", 72.960, 66.405], ["M9", 72.960, 69.605],
  ["M9", 71.840, 56.805], ["M9", 71.840, 60.005], ["M9", 71.840, 63.205], ["M9", 71.840, 66.405], ["M9", 71.840, 69.605],
  ["M9", 70.720, 56.805], ["M9", 70.720, 60.005], ["M9", 70.720, 63.205], ["M9", 70.720, 66.405], ["M9", 70.720, 69.605],
  ["M9", 69.600, 56.805], ["M9", 69.600, 60.005], ["M9", 69.600, 63.205], ["M9", 69.600, 66.405], ["M9", 69.600, 69.605],
  ["M9", 68.480, 56.805], ["M9", 68.480, 60.005], ["M9", 68.480, 63.205], ["M9", 68.480, 66.405], ["M9", 68.480, 69.605],
  ["M9", 67.360, 56.805], ["M9", 67.360, 60.005], ["M9", 67.360, 63.205], ["M9", 67.360, 66.405], ["M9", 67.360, 69.605],
  ["M9", 182.720, 56.805], ["M9", 182.720, 60.005], ["M9", 182.720, 63.205], ["M9", 182.720, 66.405], ["M9", 182.720, 69.605],
  ["M9", 181.600, 56.805], ["M9", 181.600, 60.005], ["M9", 181.600, 63.205], ["M9", 181.600, 66.405], ["M9", 181.600, 69.605],
  ["M9", 180.480, 56.805], ["M9", 180.480, 60.005], ["M9", 180.480, 63.205], ["M9", 180.480, 66.405], ["M9", 180.480, 69.605],
  ["M9", 179.360, 56.805], ["M9", 179.360, 60.005], ["M9", 179.360, 63.205], ["M9", 179.360, 66.405], ["M9", 179.360, 69.605],
  ["M9", 178.240, 56.805], ["M9", 178.240, 60.005], ["M9", 178.240, 63.205], ["M9", 178.240, 66.405], ["M9", 178.240, 69.605],
  ["M9", 177.120, 56.805], ["M9", 177.120, 60.005], ["M9", 177.120, 63.205], ["M9", 177.120, 66.405], ["M9", 177.120, 69.605],
  ["M9", 176.000, 56.805], ["M9", 176.000, 60.005], ["M9", 176.000, 63.205], ["M9", 176.000, 66.405], ["M9", 176.000, 69.605],
  ["M9", 174.880, 56.805], ["M9", 174.880, 60.005], ["M9", 174.880, 63.205], ["M9", 174.880, 66.405], ["M9", 174.880, 69.605],
  ["M9", 173.760, 56.805], ["M9", 173.760, 60.005], ["M9", 173.760, 63.205], ["M9", 173.760, 66.405], ["M9", 173.760, 69.605],
  ["M9", 172.640, 56.805], ["M9", 172.640, 60.005], ["M9", 172.640, 63.205], ["M9", 172.640, 66.405], ["M9", 172.640, 69.605],
  ["M9", 171.520, 56.805], ["M9", 171.520, 60.005], ["M9", 171.520, 63.205], ["M9", 171.520, 66.405], ["M9", 171.520, 69.605],
  ["M9", 170.400, 56.805], ["M9", 170.400, 60.005], ["M9", 170.400, 63.205], ["M9", 170.400, 66.405], ["M9", 170.400, 69.605],
  ["M9", 169.280, 56.805], ["M9", 169.280, 60.005], ["M9", 169.280, 63.205], ["M9", 169.280, 66.405], ["M9", 169.280, 69.605],
  ["M9", 168.160, 56.805], ["M9", 168.160, 60.005], ["M9", 168.160, 63.205], ["M9", 168.160, 66.405], ["M9", 168.160, 69.605],
  ["M9", 167.040, 56.805], ["M9", 167.040, 60.005], ["M9", 167.040, 63.205], ["M9", 167.040, 66.405], ["M9", 167.040, 69.605],
  ["M9", 282.400, 56.805], ["M9", 282.400, 60.005], ["M9", 282.400, 63.205], ["M9", 282.400, 66.405], ["M9", 282.400, 69.605],
  ["M9", 281.280, 56.805], ["M9", 281.280, 60.005], ["M9", 281.280, 63.205], ["M9", 281.280, 66.405], ["M9", 281.280, 69.605],
  ["M9", 280.160, 56.805], ["M9", 280.160, 60.005], ["M9", 280.160, 63.205], ["M9", 280.160, 66.405], ["M9", 280.160, 69.605],
  ["M9", 279.040, 56.805], ["M9", 279.040, 60.005], ["M9", 279.040, 63.205], ["M9", 279.040, 66.405], ["M9", 279.040, 69.605],
  ["M9", 277.920, 56.805], ["M9", 277.920, 60.005], ["M9", 277.920, 63.205], ["M9", 277.920, 66.405], ["M9", 277.920, 69.605],
  ["M9", 276.800, 56.805], ["M9", 276.800, 60.005], ["M9", 276.800, 63.205], ["M9", 276.800, 66.405], ["M9", 276.800, 69.605],
  ["M9", 275.680, 56.805], ["M9", 275.680, 60.005], ["M9", 275.680, 63.205], ["M9", 275.680, 66.405], ["M9", 275.680, 69.605],
  ["M9", 274.560, 56.805], ["M9", 274.560, 60.005], ["M9", 274.560, 63.205], ["M9", 274.560, 66.405], ["M9", 274.560, 69.605],
  ["M9", 273.440, 56.805], ["M9", 273.440, 60.005], ["M9", 273.440, 63.205], ["M9", 273.440, 66.405], ["M9", 273.440, 69.605],
  ["M9", 272.320, 56.805], ["M9", 272.320, 60.005], ["M9", 272.320, 63.205], ["M9", 272.320, 66.405], ["M9", 272.320, 69.605],
  ["M9", 271.200, 56.805], ["M9", 271.200, 60.005], ["M9", 271.200, 63.205], ["M9", 271.200, 66.405], ["M9", 271.200, 69.605],
  ["M9", 270.080, 56.805], ["M9", 270.080, 60.005], ["M9", 270.080, 63.205], ["M9", 270.080, 66.405], ["M9", 270.080, 69.605],
  ["M9", 268.960, 56.805], ["M9", 268.960, 60.005], ["M9", 268.960, 63.205], ["M9", 268.960, 66.405], ["M9", 268.960, 69.605],
  ["M9", 267.840, 56.805], ["M9", 267.840, 60.005], ["M9", 267.840, 63.205], ["M9", 267.840, 66.405], ["M9", 267.840, 69.605],
  ["M9", 32.640, 6.805], ["M9", 32.640, 10.005], ["M9", 32.640, 13.205], ["M9", 32.640, 16.405], ["M9", 32.640, 19.605],
  ["M9", 31.520, 6.805], ["M9", 31.520, 10.005], ["M9", 31.520, 13.205], ["M9", 31.520, 16.405], ["M9", 31.520, 19.605],
  ["M9", 30.400, 6.805], ["M9", 30.400, 10.005], ["M9", 30.400, 13.205], ["M9", 30.400, 16.405], ["M9", 30.400, 19.605],
  ["M9", 29.280, 6.805], ["M9", 29.280, 10.005], ["M9", 29.280, 13.205], ["M9", 29.280, 16.405], ["M9", 29.280, 19.605],
  ["M9", 28.160, 6.805], ["M9", 28.160, 10.005], ["M9", 28.160, 13.205], ["M9", 28.160, 16.405], ["M9", 28.160, 19.605],
  ["M9", 27.040, 6.805], ["M9", 27.040, 10.005], ["M9", 27.040, 13.205], ["M9", 27.040, 16.405], ["M9", 27.040, 19.605],
  ["M9", 25.920, 6.805], ["M9", 25.920, 10.005], ["M9", 25.920, 13.205], ["M9", 25.920, 16.405], ["M9", 25.920, 19.605],
  ["M9", 24.800, 6.805], ["M9", 24.800, 10.005], ["M9", 24.800, 13.205], ["M9", 24.800, 16.405], ["M9", 24.800, 19.605],
  ["M9", 23.680, 6.805], ["M9", 23.680, 10.005], ["M9", 23.680, 13.205], ["M9", 23.680, 16.405], ["M9", 23.680, 19.605],
  ["M9", 22.560, 6.805], ["M9", 22.560, 10.005], ["M9", 22.560, 13.205], ["M9", 22.560, 16.405], ["M9", 22.560, 19.605],
  ["M9", 21.440, 6.805], ["M9", 21.440, 10.005], ["M9", 21.440, 13.205], ["M9", 21.440, 16.405], ["M9", 21.440, 19.605],
  ["M9", 20.320, 6.805], ["M9", 20.320, 10.005], ["M9", 20.320, 13.205], ["M9", 20.320, 16.405], ["M9", 20.320, 19.605],
  ["M9", 19.200, 6.805], ["M9", 19.200, 10.005], ["M9", 19.200, 13.205], ["M9", 19.200, 16.405], ["M9", 19.200, 19.605],
  ["M9", 18.080, 6.805], ["M9", 18.080, 10.005], ["M9", 18.080, 13.205], ["M9", 18.080, 16.405], ["M9", 18.080, 19.605],
  ["M9", 132.320, 6.805], ["M9", 132.320, 10.005], ["M9", 132.320, 13.205], ["M9", 132.320, 16.405], ["M9", 132.320, 19.605],
  ["M9", 131.200, 6.805], ["M9", 131.200, 10.005], ["M9", 131.200, 13.205], ["M9", 131.200, 16.405], ["M9", 131.200, 19.605],
  ["M9", 130.080, 6.805], ["M9", 130.080, 10.005], ["M9", 130.080, 13.205], ["M9", 130.080, 16.405], ["M9", 130.080, 19.605],
  ["M9", 128.960, 6.805], ["M9", 128.960, 10.005], ["M9", 128.960, 13.205], ["M9", 128.960, 16.405], ["M9", 128.960, 19.605],
  ["M9", 127.840, 6.805], ["M9", 127.840, 10.005], ["M9", 127.840, 13.205], ["M9", 127.840, 16.405], ["M9", 127.840, 19.605],
  ["M9", 126.720, 6.805], ["M9", 126.720, 10.005], ["M9", 126.720, 13.205], ["M9", 126.720, 16.405], ["M9", 126.720, 19.605],
  ["M9", 125.600, 6.805], ["M9", 125.600, 10.005], ["M9", 125.600, 13.205], ["M9", 125.600, 16.405], ["M9", 125.600, 19.605],
  ["M9", 124.480, 6.805], ["M9", 124.480, 10.005], ["M9", 124.480, 13.205], ["M9", 124.480, 16.405], ["M9", 124.480, 19.605],
  ["M9", 123.360, 6.805], ["M9", 123.360, 10.005], ["M9", 123.360, 13.205], ["M9", 123.360, 16.405], ["M9", 123.360, 19.605],
  ["M9", 122.240, 6.805], ["M9", 122.240, 10.005], ["M9", 122.240, 13.205], ["M9", 122.240, 16.405], ["M9", 122.240, 19.605],
  ["M9", 121.120, 6.805], ["M9", 121.120, 10.005], ["M9", 121.120, 13.205], ["M9", 121.120, 16.405], ["M9", 121.120, 19.605],
  ["M9", 120.000, 6.805], ["M9", 120.000, 10.005], ["M9", 120.000, 13.205], ["M9", 120.000, 16.405], ["M9", 120.000, 19.605],
  ["M9", 118.880, 6.805], ["M9", 118.880, 10.005], ["M9", 118.880, 13.205], ["M9", 118.880, 16.405], ["M9", 118.880, 19.605],
  ["M9", 117.760, 6.805], ["M9", 117.760, 10.005], ["M9", 117.760, 13.205], ["M9", 117.760, 16.405], ["M9", 117.760, 19.605],
  ["M9", 232.000, 6.805], ["M9", 232.000, 10.005], ["M9", 232.000, 13.205], ["M9", 232.000, 16.405], ["M9", 232.000, 19.605],
  ["M9", 230.880, 6.805], ["M9", 230.880, 10.005], ["M9", 230.880, 13.205], ["M9", 230.880, 16.405], ["M9", 230.880, 19.605],
  ["M9", 229.760, 6.805], ["M9", 229.760, 10.005], ["M9", 229.760, 13.205], ["M9", 229.760, 16.405], ["M9", 229.760, 19.605],
  ["M9", 228.640, 6.805], ["M9", 228.640, 10.005], ["M9", 228.640, 13.205], ["M9", 228.640, 16.405], ["M9", 228.640, 19.605],
  ["M9", 227.520, 6.805], ["M9", 227.520, 10.005], ["M9", 227.520, 13.205], ["M9", 227.520, 16.405], ["M9", 227.520, 19.605],
  ["M9", 226.400, 6.805], ["M9", 226.400, 10.005], ["M9", 226.400, 13.205], ["M9", 226.400, 16.405], ["M9", 226.400, 19.605],
  ["M9", 225.280, 6.805], ["M9", 225.280, 10.005], ["M9", 225.280, 13.205], ["M9", 225.280, 16.405], ["M9", 225.280, 19.605],
  ["M9", 224.160, 6.805], ["M9", 224.160, 10.005], ["M9", 224.160, 13.205], ["M9", 224.160, 16.405], ["M9", 224.160, 19.605],
  ["M9", 223.040, 6.805], ["M9", 223.040, 10.005], ["M9", 223.040, 13.205], ["M9", 223.040, 16.405], ["M9", 223.040, 19.605],
  ["M9", 221.920, 6.805], ["M9", 221.920, 10.005], ["M9", 221.920, 13.205], ["M9", 221.920, 16.405], ["M9", 221.920, 19.605],
  ["M9", 220.800, 6.805], ["M9", 220.800, 10.005], ["M9", 220.800, 13.205], ["M9", 220.800, 16.405], ["M9", 220.800, 19.605],
  ["M9", 219.680, 6.805], ["M9", 219.680, 10.005], ["M9", 219.680, 13.205], ["M9", 219.680, 16.405], ["M9", 219.680, 19.605],
  ["M9", 218.560, 6.805], ["M9", 218.560, 10.005], ["M9", 218.560, 13.205], ["M9", 218.560, 16.405], ["M9", 218.560, 19.605],
  ["M9", 217.440, 6.805], ["M9", 217.440, 10.005], ["M9", 217.440, 13.205], ["M9", 217.440, 16.405], ["M9", 217.440, 19.605]]
sources.VSS = [
  ["M9", 32.080, 56.805], ["M9", 32.080, 60.005], ["M9", 32.080, 63.205], ["M9", 32.080, 66.405], ["M9", 32.080, 69.605],
  ["M9", 30.960, 56.805], ["M9", 30.960, 60.005], ["M9", 30.960, 63.205], ["M9", 30.960, 66.405], ["M9", 30.960, 69.605],
  ["M9", 29.840, 56.805], ["M9", 29.840, 60.005], ["M9", 29.840, 63.205], ["M9", 29.840, 66.405], ["M9", 29.840, 69.605],
  ["M9", 28.720, 56.805], ["M9", 28.720, 60.005], ["M9", 28.720, 63.205], ["M9", 28.720, 66.405], ["M9", 28.720, 69.605],
  ["M9", 27.600, 56.805], ["M9", 27.600, 60.005], ["M9", 27.600, 63.205], ["M9", 27.600, 66.405], ["M9", 27.600, 69.605],
  ["M9", 26.480, 56.805], ["M9", 26.480, 60.005], ["M9", 26.480, 63.205], ["M9", 26.480, 66.405], ["M9", 26.480, 69.605],
  ["M9", 25.360, 56.805], ["M9", 25.360, 60.005], ["M9", 25.360, 63.205], ["M9", 25.360, 66.405], ["M9", 25.360, 69.605],
  ["M9", 24.240, 56.805], ["M9", 24.240, 60.005], ["M9", 24.240, 63.205], ["M9", 24.240, 66.405], ["M9", 24.240, 69.605],
  ["M9", 23.120, 56.805], ["M9", 23.120, 60.005], ["M9", 23.120, 63.205], ["M9", 23.120, 66.405], ["M9", 23.120, 69.605],
  ["M9", 22.000, 56.805], ["M9", 22.000, 60.005], ["M9", 22.000, 63.205], ["M9", 22.000, 66.405], ["M9", 22.000, 69.605],
  ["M9", 20.880, 56.805], ["M9", 20.880, 60.005], ["M9", 20.880, 63.205], ["M9", 20.880, 66.405], ["M9", 20.880, 69.605],
  ["M9", 19.760, 56.805], ["M9", 19.760, 60.005], ["M9", 19.760, 63.205], ["M9", 19.760, 66.405], ["M9", 19.760, 69.605],
  ["M9", 18.640, 56.805], ["M9", 18.640, 60.005], ["M9", 18.640, 63.205], ["M9", 18.640, 66.405], ["M9", 18.640, 69.605],
  ["M9", 17.520, 56.805], ["M9", 17.520, 60.005], ["M9", 17.520, 63.205], ["M9", 17.520, 66.405], ["M9", 17.520, 69.605],
  ["M9", 132.880, 56.805], ["M9", 132.880, 60.005], ["M9", 132.880, 63.205], ["M9", 132.880, 66.405], ["M9", 132.880, 69.605],
  ["M9", 131.760, 56.805], ["M9", 131.760, 60.005], ["M9", 131.760, 63.205], ["M9", 131.760, 66.405], ["M9", 131.760, 69.605],
  ["M9", 130.640, 56.805], ["M9", 130.640, 60.005], ["M9", 130.640, 63.205], ["M9", 130.640, 66.405], ["M9", 130.640, 69.605],
  ["M9", 129.520, 56.805], ["M9", 129.520, 60.005], ["M9", 129.520, 63.205], ["M9", 129.520, 66.405], ["M9", 129.520, 69.605],
  ["M9", 128.400, 56.805], ["M9", 128.400, 60.005], ["M9", 128.400, 63.205], ["M9", 128.400, 66.405], ["M9", 128.400, 69.605],
  ["M9", 127.280, 56.805], ["M9", 127.280, 60.005], ["M9", 127.280, 63.205], ["M9", 127.280, 66.405], ["M9", 127.280, 69.605],
  ["M9", 126.160, 56.805], ["M9", 126.160, 60.005], ["M9", 126.160, 63.205], ["M9", 126.160, 66.405], ["M9", 126.160, 69.605],
  ["M9", 125.040, 56.805], ["M9", 125.040, 60.005], ["M9", 125.040, 63.205], ["M9", 125.040, 66.405], ["M9", 125.040, 69.605],
  ["M9", 123.920, 56.805], ["M9", 123.920, 60.005], ["M9", 123.920, 63.205], ["M9", 123.920, 66.405], ["M9", 123.920, 69.605],
  ["M9", 122.800, 56.805], ["M9", 122.800, 60.005], ["M9", 122.800, 63.205], ["M9", 122.800, 66.405], ["M9", 122.800, 69.605],
  ["M9", 121.680, 56.805], ["M9", 121.680, 60.005], ["M9", 121.680, 63.205], ["M9", 121.680, 66.405], ["M9", 121.680, 69.605],
  ["M9", 120.560, 56.805], ["M9", 120.560, 60.005], ["M9", 120.560, 63.205], ["M9", 120.560, 66.405], ["M9", 120.560, 69.605],
  ["M9", 119.440, 56.805], ["M9", 119.440, 60.005], ["M9", 119.440, 63.205], ["M9", 119.440, 66.405], ["M9", 119.440, 69.605],
  ["M9", 118.320, 56.805], ["M9", 118.320, 60.005], ["M9", 118.320, 63.205], ["M9", 118.320, 66.405], ["M9", 118.320, 69.605],
  ["M9", 117.200, 56.805], ["M9", 117.200, 60.005], ["M9", 117.200, 63.205], ["M9", 117.200, 66.405], ["M9", 117.200, 69.605],
  ["M9", 232.560, 56.805], ["M9", 232.560, 60.005], ["M9", 232.560, 63.205], ["M9", 232.560, 66.405], ["M9", 232.560, 69.605],
  ["M9", 231.440, 56.805], ["M9", 231.440, 60.005], ["M9", 231.440, 63.205], ["M9", 231.440, 66.405], ["M9", 231.440, 69.605],
  ["M9", 230.320, 56.805], ["M9", 230.320, 60.005], ["M9", 230.320, 63.205], ["M9", 230.320, 66.405], ["M9", 230.320, 69.605],
  ["M9", 229.200, 56.805], ["M9", 229.200, 60.005], ["M9", 229.200, 63.205], ["M9", 229.200, 66.405], ["M9", 229.200, 69.605],
  ["M9", 228.080, 56.805], ["M9", 228.080, 60.005], ["M9", 228.080, 63.205], ["M9", 228.080, 66.405], ["M9", 228.080, 69.605],
  ["M9", 226.960, 56.805], ["M9", 226.960, 60.005], ["M9", 226.960, 63.205], ["M9", 226.960, 66.405], ["M9", 226.960, 69.605],
  ["M9", 225.840, 56.805], ["M9", 225.840, 60.005], ["M9", 225.840, 63.205], ["M9", 225.840, 66.405], ["M9", 225.840, 69.605],
  ["M9", 224.720, 56.805], ["M9", 224.720, 60.005], ["M9", 224.720, 63.205], ["M9", 224.720, 66.405], ["M9", 224.720, 69.605],
  ["M9", 223.600, 56.805], ["M9", 223.600, 60.005], ["M9", 223.600, 63.205], ["M9", 223.600, 66.405], ["M9", 223.600, 69.605],
  ["M9", 222.480, 56.805], ["M9", 222.480, 60.005], ["M9", 222.480, 63.205], ["M9", 222.480, 66.405], ["M9", 222.480, 69.605],
  ["M9", 221.360, 56.805], ["M9", 221.360, 60.005], ["M9", 221.360, 63.205], ["M9", 221.360, 66.405], ["M9", 221.360, 69.605],
  ["M9", 220.240, 56.805], ["M9", 220.240, 60.005], ["M9", 220.240, 63.205], ["M9", 220.240, 66.405], ["M9", 220.240, 69.605],
  ["M9", 219.120, 56.805], ["M9", 219.120, 60.005], ["M9", 219.120, 63.205], ["M9", 219.120, 66.405], ["M9", 219.120, 69.605],
  ["M9", 218.000, 56.805], ["M9", 218.000, 60.005], ["M9", 218.000, 63.205], ["M9", 218.000, 66.405], ["M9", 218.000, 69.605],
  ["M9", 82.480, 6.805], ["M9", 82.480, 10.005], ["M9", 82.480, 13.205], ["M9", 82.480, 16.405], ["M9", 82.480, 19.605],
  ["M9", 81.360, 6.805], ["M9", 81.360, 10.005], ["M9", 81.360, 13.205], ["M9", 81.360, 16.405], ["M9", 81.360, 19.605],
  ["M9", 80.240, 6.805], ["M9", 80.240, 10.005], ["M9", 80.240, 13.205], ["M9", 80.240, 16.405], ["M9", 80.240, 19.605],
  ["M9", 79.120, 6.805], ["M9", 79.120, 10.005], ["M9", 79.120, 13.205], ["M9", 79.120, 16.405], ["M9", 79.120, 19.605],
  ["M9", 78.000, 6.805], ["M9", 78.000, 10.005], ["M9", 78.000, 13.205], ["M9", 78.000, 16.405], ["M9", 78.000, 19.605],
  ["M9", 76.880, 6.805], ["M9", 76.880, 10.005], ["M9", 76.880, 13.205], ["M9", 76.880, 16.405], ["M9", 76.880, 19.605],
  ["M9", 75.760, 6.805], ["M9", 75.760, 10.005], ["M9", 75.760, 13.205], ["M9", 75.760, 16.405], ["M9", 75.760, 19.605],
  ["M9", 74.640, 6.805], ["M9", 74.640, 10.005], ["M9", 74.640, 13.205], ["M9", 74.640, 16.405], ["M9", 74.640, 19.605],
  ["M9", 73.520, 6.805], ["M9", 73.520, 10.005], ["M9", 73.520, 13.205], ["M9", 73.520, 16.405], ["M9", 73.520, 19.605],
  ["M9", 72.400, 6.805], ["M9", 72.400, 10.005], ["M9", 72.400, 13.205], ["M9", 72.400, 16.405], ["M9", 72.400, 19.605],
  ["M9", 71.280, 6.805], ["M9", 71.280, 10.005], ["M9", 71.280, 13.205], ["M9", 71.280, 16.405], ["M9", 71.280, 19.605],
  ["M9", 70.160, 6.805], ["M9", 70.160, 10.005], ["M9", 70.160, 13.205], ["M9", 70.160, 16.405], ["M9", 70.160, 19.605],
  ["M9", 69.040, 6.805], ["M9", 69.040, 10.005], ["M9", 69.040, 13.205], ["M9", 69.040, 16.405], ["M9", 69.040, 19.605],
  ["M9", 67.920, 6.805], ["M9", 67.920, 10.005], ["M9", 67.920, 13.205], ["M9", 67.920, 16.405], ["M9", 67.920, 19.605],
  ["M9", 182.160, 6.805], ["M9", 182.160, 10.005], ["M9", 182.160, 13.205], ["M9", 182.160, 16.405], ["M9", 182.160, 19.605],
  ["M9", 181.040, 6.805], ["M9", 181.040, 10.005], ["M9", 181.040, 13.205], ["M9", 181.040, 16.405], ["M9", 181.040, 19.605],
  ["M9", 179.920, 6.805], ["M9", 179.920, 10.005], ["M9", 179.920, 13.205], ["M9", 179.920, 16.405], ["M9", 179.920, 19.605],
  ["M9", 178.800, 6.805], ["M9", 178.800, 10.005], ["M9", 178.800, 13.205], ["M9", 178.800, 16.405], ["M9", 178.800, 19.605],
  ["M9", 177.680, 6.805], ["M9", 177.680, 10.005], ["M9", 177.680, 13.205], ["M9", 177.680, 16.405], ["M9", 177.680, 19.605],
  ["M9", 176.560, 6.805], ["M9", 176.560, 10.005], ["M9", 176.560, 13.205], ["M9", 176.560, 16.405], ["M9", 176.560, 19.605],
  ["M9", 175.440, 6.805], ["M9", 175.440, 10.005], ["M9", 175.440, 13.205], ["M9", 175.440, 16.405], ["M9", 175.440, 19.605],
  ["M9", 174.320, 6.805], ["M9", 174.320, 10.005], ["M9", 174.320, 13.205], ["M9", 174.320, 16.405], ["M9", 174.320, 19.605],
  ["M9", 173.200, 6.805], ["M9", 173.200, 10.005], ["M9", 173.200, 13.205], ["M9", 173.200, 16.405], ["M9", 173.200, 19.605],
  ["M9", 172.080, 6.805], ["M9", 172.080, 10.005], ["M9", 172.080, 13.205], ["M9", 172.080, 16.405], ["M9", 172.080, 19.605],
  ["M9", 170.960, 6.805], ["M9", 170.960, 10.005], ["M9", 170.960, 13.205], ["M9", 170.960, 16.405], ["M9", 170.960, 19.605],
  ["M9", 169.840, 6.805], ["M9", 169.840, 10.005], ["M9", 169.840, 13.205], ["M9", 169.840, 16.405], ["M9", 169.840, 19.605],
  ["M9", 168.720, 6.805], ["M9", 168.720, 10.005], ["M9", 168.720, 13.205], ["M9", 168.720, 16.405], ["M9", 168.720, 19.605],
  ["M9", 167.600, 6.805], ["M9", 167.600, 10.005], ["M9", 167.600, 13.205], ["M9", 167.600, 16.405], ["M9", 167.600, 19.605],
  ["M9", 282.960, 6.805], ["M9", 282.960, 10.005], ["M9", 282.960, 13.205], ["M9", 282.960, 16.405], ["M9", 282.960, 19.605],
  ["M9", 281.840, 6.805], ["M9", 281.840, 10.005], ["M9", 281.840, 13.205], ["M9", 281.840, 16.405], ["M9", 281.840, 19.605],
  ["M9", 280.720, 6.805], ["M9", 280.720, 10.005], ["M9", 280.720, 13.205], ["M9", 280.720, 16.405], ["M9", 280.720, 19.605],
  ["M9", 279.600, 6.805], ["M9", 279.600, 10.005], ["M9", 279.600, 13.205], ["M9", 279.600, 16.405], ["M9", 279.600, 19.605],
  ["M9", 278.480, 6.805], ["M9", 278.480, 10.005], ["M9", 278.480, 13.205], ["M9", 278.480, 16.405], ["M9", 278.480, 19.605],
  ["M9", 277.360, 6.805], ["M9", 277.360, 10.005], ["M9", 277.360, 13.205], ["M9", 277.360, 16.405], ["M9", 277.360, 19.605],
  ["M9", 276.240, 6.805], ["M9", 276.240, 10.005], ["M9", 276.240, 13.205], ["M9", 276.240, 16.405], ["M9", 276.240, 19.605],
  ["M9", 275.120, 6.805], ["M9", 275.120, 10.005], ["M9", 275.120, 13.205], ["M9", 275.120, 16.405], ["M9", 275.120, 19.605],
  ["M9", 274.000, 6.805], ["M9", 274.000, 10.005], ["M9", 274.000, 13.205], ["M9", 274.000, 16.405], ["M9", 274.000, 19.605],
  ["M9", 272.880, 6.805], ["M9", 272.880, 10.005], ["M9", 272.880, 13.205], ["M9", 272.880, 16.405], ["M9", 272.880, 19.605],
  ["M9", 271.760, 6.805], ["M9", 271.760, 10.005], ["M9", 271.760, 13.205], ["M9", 271.760, 16.405], ["M9", 271.760, 19.605],
  ["M9", 270.640, 6.805], ["M9", 270.640, 10.005], ["M9", 270.640, 13.205], ["M9", 270.640, 16.405], ["M9", 270.640, 19.605],
  ["M9", 269.520, 6.805], ["M9", 269.520, 10.005], ["M9", 269.520, 13.205], ["M9", 269.520, 16.405], ["M9", 269.520, 19.605],
  ["M9", 268.400, 6.805], ["M9", 268.400, 10.005], ["M9", 268.400, 13.205], ["M9", 268.400, 16.405], ["M9", 268.400, 19.605],
  ["M9", 267.280, 6.805], ["M9", 267.280, 10.005], ["M9", 267.280, 13.205], ["M9", 267.280, 16.405], ["M9", 267.280, 19.605]]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode masks both synchronizer outputs while the chains shift, so no functional register sees the raw resets"
