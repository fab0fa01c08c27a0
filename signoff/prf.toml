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
  ["M9", 81.920, 57.075], ["M9", 81.920, 60.275], ["M9", 81.920, 63.475], ["M9", 81.920, 66.675], ["M9", 81.920, 69.875],
  ["M9", 80.800, 57.075], ["M9", 80.800, 60.275], ["M9", 80.800, 63.475], ["M9", 80.800, 66.675], ["M9", 80.800, 69.875],
  ["M9", 79.680, 57.075], ["M9", 79.680, 60.275], ["M9", 79.680, 63.475], ["M9", 79.680, 66.675], ["M9", 79.680, 69.875],
  ["M9", 78.560, 57.075], ["M9", 78.560, 60.275], ["M9", 78.560, 63.475], ["M9", 78.560, 66.675], ["M9", 78.560, 69.875],
  ["M9", 77.440, 57.075], ["M9", 77.440, 60.275], ["M9", 77.440, 63.475], ["M9", 77.440, 66.675], ["M9", 77.440, 69.875],
  ["M9", 76.320, 57.075], ["M9", 76.320, 60.275], ["M9", 76.320, 63.475], ["M9", 76.320, 66.675], ["M9", 76.320, 69.875],
  ["M9", 75.200, 57.075], ["M9", 75.200, 60.275], ["M9", 75.200, 63.475], ["M9", 75.200, 66.675], ["M9", 75.200, 69.875],
  ["M9", 74.080, 57.075], ["M9", 74.080, 60.275], ["M9", 74.080, 63.475], ["M9", 74.080, 66.675], ["M9", 74.080, 69.875],
  ["M9", 72.960, 57.075], ["M9", 72.960, 60.275], ["M9", 72.960, 63.475], ["M9", 72.960, 66.675], ["M9", 72.960, 69.875],
  ["M9", 71.840, 57.075], ["M9", 71.840, 60.275], ["M9", 71.840, 63.475], ["M9", 71.840, 66.675], ["M9", 71.840, 69.875],
  ["M9", 70.720, 57.075], ["M9", 70.720, 60.275], ["M9", 70.720, 63.475], ["M9", 70.720, 66.675], ["M9", 70.720, 69.875],
  ["M9", 69.600, 57.075], ["M9", 69.600, 60.275], ["M9", 69.600, 63.475], ["M9", 69.600, 66.675], ["M9", 69.600, 69.875],
  ["M9", 68.480, 57.075], ["M9", 68.480, 60.275], ["M9", 68.480, 63.475], ["M9", 68.480, 66.675], ["M9", 68.480, 69.875],
  ["M9", 67.360, 57.075], ["M9", 67.360, 60.275], ["M9", 67.360, 63.475], ["M9", 67.360, 66.675], ["M9", 67.360, 69.875],
  ["M9", 182.720, 57.075], ["M9", 182.720, 60.275], ["M9", 182.720, 63.475], ["M9", 182.720, 66.675], ["M9", 182.720, 69.875],
  ["M9", 181.600, 57.075], ["M9", 181.600, 60.275], ["M9", 181.600, 63.475], ["M9", 181.600, 66.675], ["M9", 181.600, 69.875],
  ["M9", 180.480, 57.075], ["M9", 180.480, 60.275], ["M9", 180.480, 63.475], ["M9", 180.480, 66.675], ["M9", 180.480, 69.875],
  ["M9", 179.360, 57.075], ["M9", 179.360, 60.275], ["M9", 179.360, 63.475], ["M9", 179.360, 66.675], ["M9", 179.360, 69.875],
  ["M9", 178.240, 57.075], ["M9", 178.240, 60.275], ["M9", 178.240, 63.475], ["M9", 178.240, 66.675], ["M9", 178.240, 69.875],
  ["M9", 177.120, 57.075], ["M9", 177.120, 60.275], ["M9", 177.120, 63.475], ["M9", 177.120, 66.675], ["M9", 177.120, 69.875],
  ["M9", 176.000, 57.075], ["M9", 176.000, 60.275], ["M9", 176.000, 63.475], ["M9", 176.000, 66.675], ["M9", 176.000, 69.875],
  ["M9", 174.880, 57.075], ["M9", 174.880, 60.275], ["M9", 174.880, 63.475], ["M9", 174.880, 66.675], ["M9", 174.880, 69.875],
  ["M9", 173.760, 57.075], ["M9", 173.760, 60.275], ["M9", 173.760, 63.475], ["M9", 173.760, 66.675], ["M9", 173.760, 69.875],
  ["M9", 172.640, 57.075], ["M9", 172.640, 60.275], ["M9", 172.640, 63.475], ["M9", 172.640, 66.675], ["M9", 172.640, 69.875],
  ["M9", 171.520, 57.075], ["M9", 171.520, 60.275], ["M9", 171.520, 63.475], ["M9", 171.520, 66.675], ["M9", 171.520, 69.875],
  ["M9", 170.400, 57.075], ["M9", 170.400, 60.275], ["M9", 170.400, 63.475], ["M9", 170.400, 66.675], ["M9", 170.400, 69.875],
  ["M9", 169.280, 57.075], ["M9", 169.280, 60.275], ["M9", 169.280, 63.475], ["M9", 169.280, 66.675], ["M9", 169.280, 69.875],
  ["M9", 168.160, 57.075], ["M9", 168.160, 60.275], ["M9", 168.160, 63.475], ["M9", 168.160, 66.675], ["M9", 168.160, 69.875],
  ["M9", 167.040, 57.075], ["M9", 167.040, 60.275], ["M9", 167.040, 63.475], ["M9", 167.040, 66.675], ["M9", 167.040, 69.875],
  ["M9", 282.400, 57.075], ["M9", 282.400, 60.275], ["M9", 282.400, 63.475], ["M9", 282.400, 66.675], ["M9", 282.400, 69.875],
  ["M9", 281.280, 57.075], ["M9", 281.280, 60.275], ["M9", 281.280, 63.475], ["M9", 281.280, 66.675], ["M9", 281.280, 69.875],
  ["M9", 280.160, 57.075], ["M9", 280.160, 60.275], ["M9", 280.160, 63.475], ["M9", 280.160, 66.675], ["M9", 280.160, 69.875],
  ["M9", 279.040, 57.075], ["M9", 279.040, 60.275], ["M9", 279.040, 63.475], ["M9", 279.040, 66.675], ["M9", 279.040, 69.875],
  ["M9", 277.920, 57.075], ["M9", 277.920, 60.275], ["M9", 277.920, 63.475], ["M9", 277.920, 66.675], ["M9", 277.920, 69.875],
  ["M9", 276.800, 57.075], ["M9", 276.800, 60.275], ["M9", 276.800, 63.475], ["M9", 276.800, 66.675], ["M9", 276.800, 69.875],
  ["M9", 275.680, 57.075], ["M9", 275.680, 60.275], ["M9", 275.680, 63.475], ["M9", 275.680, 66.675], ["M9", 275.680, 69.875],
  ["M9", 274.560, 57.075], ["M9", 274.560, 60.275], ["M9", 274.560, 63.475], ["M9", 274.560, 66.675], ["M9", 274.560, 69.875],
  ["M9", 273.440, 57.075], ["M9", 273.440, 60.275], ["M9", 273.440, 63.475], ["M9", 273.440, 66.675], ["M9", 273.440, 69.875],
  ["M9", 272.320, 57.075], ["M9", 272.320, 60.275], ["M9", 272.320, 63.475], ["M9", 272.320, 66.675], ["M9", 272.320, 69.875],
  ["M9", 271.200, 57.075], ["M9", 271.200, 60.275], ["M9", 271.200, 63.475], ["M9", 271.200, 66.675], ["M9", 271.200, 69.875],
  ["M9", 270.080, 57.075], ["M9", 270.080, 60.275], ["M9", 270.080, 63.475], ["M9", 270.080, 66.675], ["M9", 270.080, 69.875],
  ["M9", 268.960, 57.075], ["M9", 268.960, 60.275], ["M9", 268.960, 63.475], ["M9", 268.960, 66.675], ["M9", 268.960, 69.875],
  ["M9", 267.840, 57.075], ["M9", 267.840, 60.275], ["M9", 267.840, 63.475], ["M9", 267.840, 66.675], ["M9", 267.840, 69.875],
  ["M9", 32.640, 7.075], ["M9", 32.640, 10.275], ["M9", 32.640, 13.475], ["M9", 32.640, 16.675], ["M9", 32.640, 19.875],
  ["M9", 31.520, 7.075], ["M9", 31.520, 10.275], ["M9", 31.520, 13.475], ["M9", 31.520, 16.675], ["M9", 31.520, 19.875],
  ["M9", 30.400, 7.075], ["M9", 30.400, 10.275], ["M9", 30.400, 13.475], ["M9", 30.400, 16.675], ["M9", 30.400, 19.875],
  ["M9", 29.280, 7.075], ["M9", 29.280, 10.275], ["M9", 29.280, 13.475], ["M9", 29.280, 16.675], ["M9", 29.280, 19.875],
  ["M9", 28.160, 7.075], ["M9", 28.160, 10.275], ["M9", 28.160, 13.475], ["M9", 28.160, 16.675], ["M9", 28.160, 19.875],
  ["M9", 27.040, 7.075], ["M9", 27.040, 10.275], ["M9", 27.040, 13.475], ["M9", 27.040, 16.675], ["M9", 27.040, 19.875],
  ["M9", 25.920, 7.075], ["M9", 25.920, 10.275], ["M9", 25.920, 13.475], ["M9", 25.920, 16.675], ["M9", 25.920, 19.875],
  ["M9", 24.800, 7.075], ["M9", 24.800, 10.275], ["M9", 24.800, 13.475], ["M9", 24.800, 16.675], ["M9", 24.800, 19.875],
  ["M9", 23.680, 7.075], ["M9", 23.680, 10.275], ["M9", 23.680, 13.475], ["M9", 23.680, 16.675], ["M9", 23.680, 19.875],
  ["M9", 22.560, 7.075], ["M9", 22.560, 10.275], ["M9", 22.560, 13.475], ["M9", 22.560, 16.675], ["M9", 22.560, 19.875],
  ["M9", 21.440, 7.075], ["M9", 21.440, 10.275], ["M9", 21.440, 13.475], ["M9", 21.440, 16.675], ["M9", 21.440, 19.875],
  ["M9", 20.320, 7.075], ["M9", 20.320, 10.275], ["M9", 20.320, 13.475], ["M9", 20.320, 16.675], ["M9", 20.320, 19.875],
  ["M9", 19.200, 7.075], ["M9", 19.200, 10.275], ["M9", 19.200, 13.475], ["M9", 19.200, 16.675], ["M9", 19.200, 19.875],
  ["M9", 18.080, 7.075], ["M9", 18.080, 10.275], ["M9", 18.080, 13.475], ["M9", 18.080, 16.675], ["M9", 18.080, 19.875],
  ["M9", 132.320, 7.075], ["M9", 132.320, 10.275], ["M9", 132.320, 13.475], ["M9", 132.320, 16.675], ["M9", 132.320, 19.875],
  ["M9", 131.200, 7.075], ["M9", 131.200, 10.275], ["M9", 131.200, 13.475], ["M9", 131.200, 16.675], ["M9", 131.200, 19.875],
  ["M9", 130.080, 7.075], ["M9", 130.080, 10.275], ["M9", 130.080, 13.475], ["M9", 130.080, 16.675], ["M9", 130.080, 19.875],
  ["M9", 128.960, 7.075], ["M9", 128.960, 10.275], ["M9", 128.960, 13.475], ["M9", 128.960, 16.675], ["M9", 128.960, 19.875],
  ["M9", 127.840, 7.075], ["M9", 127.840, 10.275], ["M9", 127.840, 13.475], ["M9", 127.840, 16.675], ["M9", 127.840, 19.875],
  ["M9", 126.720, 7.075], ["M9", 126.720, 10.275], ["M9", 126.720, 13.475], ["M9", 126.720, 16.675], ["M9", 126.720, 19.875],
  ["M9", 125.600, 7.075], ["M9", 125.600, 10.275], ["M9", 125.600, 13.475], ["M9", 125.600, 16.675], ["M9", 125.600, 19.875],
  ["M9", 124.480, 7.075], ["M9", 124.480, 10.275], ["M9", 124.480, 13.475], ["M9", 124.480, 16.675], ["M9", 124.480, 19.875],
  ["M9", 123.360, 7.075], ["M9", 123.360, 10.275], ["M9", 123.360, 13.475], ["M9", 123.360, 16.675], ["M9", 123.360, 19.875],
  ["M9", 122.240, 7.075], ["M9", 122.240, 10.275], ["M9", 122.240, 13.475], ["M9", 122.240, 16.675], ["M9", 122.240, 19.875],
  ["M9", 121.120, 7.075], ["M9", 121.120, 10.275], ["M9", 121.120, 13.475], ["M9", 121.120, 16.675], ["M9", 121.120, 19.875],
  ["M9", 120.000, 7.075], ["M9", 120.000, 10.275], ["M9", 120.000, 13.475], ["M9", 120.000, 16.675], ["M9", 120.000, 19.875],
  ["M9", 118.880, 7.075], ["M9", 118.880, 10.275], ["M9", 118.880, 13.475], ["M9", 118.880, 16.675], ["M9", 118.880, 19.875],
  ["M9", 117.760, 7.075], ["M9", 117.760, 10.275], ["M9", 117.760, 13.475], ["M9", 117.760, 16.675], ["M9", 117.760, 19.875],
  ["M9", 232.000, 7.075], ["M9", 232.000, 10.275], ["M9", 232.000, 13.475], ["M9", 232.000, 16.675], ["M9", 232.000, 19.875],
  ["M9", 230.880, 7.075], ["M9", 230.880, 10.275], ["M9", 230.880, 13.475], ["M9", 230.880, 16.675], ["M9", 230.880, 19.875],
  ["M9", 229.760, 7.075], ["M9", 229.760, 10.275], ["M9", 229.760, 13.475], ["M9", 229.760, 16.675], ["M9", 229.760, 19.875],
  ["M9", 228.640, 7.075], ["M9", 228.640, 10.275], ["M9", 228.640, 13.475], ["M9", 228.640, 16.675], ["M9", 228.640, 19.875],
  ["M9", 227.520, 7.075], ["M9", 227.520, 10.275], ["M9", 227.520, 13.475], ["M9", 227.520, 16.675], ["M9", 227.520, 19.875],
  ["M9", 226.400, 7.075], ["M9", 226.400, 10.275], ["M9", 226.400, 13.475], ["M9", 226.400, 16.675], ["M9", 226.400, 19.875],
  ["M9", 225.280, 7.075], ["M9", 225.280, 10.275], ["M9", 225.280, 13.475], ["M9", 225.280, 16.675], ["M9", 225.280, 19.875],
  ["M9", 224.160, 7.075], ["M9", 224.160, 10.275], ["M9", 224.160, 13.475], ["M9", 224.160, 16.675], ["M9", 224.160, 19.875],
  ["M9", 223.040, 7.075], ["M9", 223.040, 10.275], ["M9", 223.040, 13.475], ["M9", 223.040, 16.675], ["M9", 223.040, 19.875],
  ["M9", 221.920, 7.075], ["M9", 221.920, 10.275], ["M9", 221.920, 13.475], ["M9", 221.920, 16.675], ["M9", 221.920, 19.875],
  ["M9", 220.800, 7.075], ["M9", 220.800, 10.275], ["M9", 220.800, 13.475], ["M9", 220.800, 16.675], ["M9", 220.800, 19.875],
  ["M9", 219.680, 7.075], ["M9", 219.680, 10.275], ["M9", 219.680, 13.475], ["M9", 219.680, 16.675], ["M9", 219.680, 19.875],
  ["M9", 218.560, 7.075], ["M9", 218.560, 10.275], ["M9", 218.560, 13.475], ["M9", 218.560, 16.675], ["M9", 218.560, 19.875],
  ["M9", 217.440, 7.075], ["M9", 217.440, 10.275], ["M9", 217.440, 13.475], ["M9", 217.440, 16.675], ["M9", 217.440, 19.875]]
sources.VSS = [
  ["M9", 32.080, 57.075], ["M9", 32.080, 60.275], ["M9", 32.080, 63.475], ["M9", 32.080, 66.675], ["M9", 32.080, 69.875],
  ["M9", 30.960, 57.075], ["M9", 30.960, 60.275], ["M9", 30.960, 63.475], ["M9", 30.960, 66.675], ["M9", 30.960, 69.875],
  ["M9", 29.840, 57.075], ["M9", 29.840, 60.275], ["M9", 29.840, 63.475], ["M9", 29.840, 66.675], ["M9", 29.840, 69.875],
  ["M9", 28.720, 57.075], ["M9", 28.720, 60.275], ["M9", 28.720, 63.475], ["M9", 28.720, 66.675], ["M9", 28.720, 69.875],
  ["M9", 27.600, 57.075], ["M9", 27.600, 60.275], ["M9", 27.600, 63.475], ["M9", 27.600, 66.675], ["M9", 27.600, 69.875],
  ["M9", 26.480, 57.075], ["M9", 26.480, 60.275], ["M9", 26.480, 63.475], ["M9", 26.480, 66.675], ["M9", 26.480, 69.875],
  ["M9", 25.360, 57.075], ["M9", 25.360, 60.275], ["M9", 25.360, 63.475], ["M9", 25.360, 66.675], ["M9", 25.360, 69.875],
  ["M9", 24.240, 57.075], ["M9", 24.240, 60.275], ["M9", 24.240, 63.475], ["M9", 24.240, 66.675], ["M9", 24.240, 69.875],
  ["M9", 23.120, 57.075], ["M9", 23.120, 60.275], ["M9", 23.120, 63.475], ["M9", 23.120, 66.675], ["M9", 23.120, 69.875],
  ["M9", 22.000, 57.075], ["M9", 22.000, 60.275], ["M9", 22.000, 63.475], ["M9", 22.000, 66.675], ["M9", 22.000, 69.875],
  ["M9", 20.880, 57.075], ["M9", 20.880, 60.275], ["M9", 20.880, 63.475], ["M9", 20.880, 66.675], ["M9", 20.880, 69.875],
  ["M9", 19.760, 57.075], ["M9", 19.760, 60.275], ["M9", 19.760, 63.475], ["M9", 19.760, 66.675], ["M9", 19.760, 69.875],
  ["M9", 18.640, 57.075], ["M9", 18.640, 60.275], ["M9", 18.640, 63.475], ["M9", 18.640, 66.675], ["M9", 18.640, 69.875],
  ["M9", 17.520, 57.075], ["M9", 17.520, 60.275], ["M9", 17.520, 63.475], ["M9", 17.520, 66.675], ["M9", 17.520, 69.875],
  ["M9", 132.880, 57.075], ["M9", 132.880, 60.275], ["M9", 132.880, 63.475], ["M9", 132.880, 66.675], ["M9", 132.880, 69.875],
  ["M9", 131.760, 57.075], ["M9", 131.760, 60.275], ["M9", 131.760, 63.475], ["M9", 131.760, 66.675], ["M9", 131.760, 69.875],
  ["M9", 130.640, 57.075], ["M9", 130.640, 60.275], ["M9", 130.640, 63.475], ["M9", 130.640, 66.675], ["M9", 130.640, 69.875],
  ["M9", 129.520, 57.075], ["M9", 129.520, 60.275], ["M9", 129.520, 63.475], ["M9", 129.520, 66.675], ["M9", 129.520, 69.875],
  ["M9", 128.400, 57.075], ["M9", 128.400, 60.275], ["M9", 128.400, 63.475], ["M9", 128.400, 66.675], ["M9", 128.400, 69.875],
  ["M9", 127.280, 57.075], ["M9", 127.280, 60.275], ["M9", 127.280, 63.475], ["M9", 127.280, 66.675], ["M9", 127.280, 69.875],
  ["M9", 126.160, 57.075], ["M9", 126.160, 60.275], ["M9", 126.160, 63.475], ["M9", 126.160, 66.675], ["M9", 126.160, 69.875],
  ["M9", 125.040, 57.075], ["M9", 125.040, 60.275], ["M9", 125.040, 63.475], ["M9", 125.040, 66.675], ["M9", 125.040, 69.875],
  ["M9", 123.920, 57.075], ["M9", 123.920, 60.275], ["M9", 123.920, 63.475], ["M9", 123.920, 66.675], ["M9", 123.920, 69.875],
  ["M9", 122.800, 57.075], ["M9", 122.800, 60.275], ["M9", 122.800, 63.475], ["M9", 122.800, 66.675], ["M9", 122.800, 69.875],
  ["M9", 121.680, 57.075], ["M9", 121.680, 60.275], ["M9", 121.680, 63.475], ["M9", 121.680, 66.675], ["M9", 121.680, 69.875],
  ["M9", 120.560, 57.075], ["M9", 120.560, 60.275], ["M9", 120.560, 63.475], ["M9", 120.560, 66.675], ["M9", 120.560, 69.875],
  ["M9", 119.440, 57.075], ["M9", 119.440, 60.275], ["M9", 119.440, 63.475], ["M9", 119.440, 66.675], ["M9", 119.440, 69.875],
  ["M9", 118.320, 57.075], ["M9", 118.320, 60.275], ["M9", 118.320, 63.475], ["M9", 118.320, 66.675], ["M9", 118.320, 69.875],
  ["M9", 117.200, 57.075], ["M9", 117.200, 60.275], ["M9", 117.200, 63.475], ["M9", 117.200, 66.675], ["M9", 117.200, 69.875],
  ["M9", 232.560, 57.075], ["M9", 232.560, 60.275], ["M9", 232.560, 63.475], ["M9", 232.560, 66.675], ["M9", 232.560, 69.875],
  ["M9", 231.440, 57.075], ["M9", 231.440, 60.275], ["M9", 231.440, 63.475], ["M9", 231.440, 66.675], ["M9", 231.440, 69.875],
  ["M9", 230.320, 57.075], ["M9", 230.320, 60.275], ["M9", 230.320, 63.475], ["M9", 230.320, 66.675], ["M9", 230.320, 69.875],
  ["M9", 229.200, 57.075], ["M9", 229.200, 60.275], ["M9", 229.200, 63.475], ["M9", 229.200, 66.675], ["M9", 229.200, 69.875],
  ["M9", 228.080, 57.075], ["M9", 228.080, 60.275], ["M9", 228.080, 63.475], ["M9", 228.080, 66.675], ["M9", 228.080, 69.875],
  ["M9", 226.960, 57.075], ["M9", 226.960, 60.275], ["M9", 226.960, 63.475], ["M9", 226.960, 66.675], ["M9", 226.960, 69.875],
  ["M9", 225.840, 57.075], ["M9", 225.840, 60.275], ["M9", 225.840, 63.475], ["M9", 225.840, 66.675], ["M9", 225.840, 69.875],
  ["M9", 224.720, 57.075], ["M9", 224.720, 60.275], ["M9", 224.720, 63.475], ["M9", 224.720, 66.675], ["M9", 224.720, 69.875],
  ["M9", 223.600, 57.075], ["M9", 223.600, 60.275], ["M9", 223.600, 63.475], ["M9", 223.600, 66.675], ["M9", 223.600, 69.875],
  ["M9", 222.480, 57.075], ["M9", 222.480, 60.275], ["M9", 222.480, 63.475], ["M9", 222.480, 66.675], ["M9", 222.480, 69.875],
  ["M9", 221.360, 57.075], ["M9", 221.360, 60.275], ["M9", 221.360, 63.475], ["M9", 221.360, 66.675], ["M9", 221.360, 69.875],
  ["M9", 220.240, 57.075], ["M9", 220.240, 60.275], ["M9", 220.240, 63.475], ["M9", 220.240, 66.675], ["M9", 220.240, 69.875],
  ["M9", 219.120, 57.075], ["M9", 219.120, 60.275], ["M9", 219.120, 63.475], ["M9", 219.120, 66.675], ["M9", 219.120, 69.875],
  ["M9", 218.000, 57.075], ["M9", 218.000, 60.275], ["M9", 218.000, 63.475], ["M9", 218.000, 66.675], ["M9", 218.000, 69.875],
  ["M9", 82.480, 7.075], ["M9", 82.480, 10.275], ["M9", 82.480, 13.475], ["M9", 82.480, 16.675], ["M9", 82.480, 19.875],
  ["M9", 81.360, 7.075], ["M9", 81.360, 10.275], ["M9", 81.360, 13.475], ["M9", 81.360, 16.675], ["M9", 81.360, 19.875],
  ["M9", 80.240, 7.075], ["M9", 80.240, 10.275], ["M9", 80.240, 13.475], ["M9", 80.240, 16.675], ["M9", 80.240, 19.875],
  ["M9", 79.120, 7.075], ["M9", 79.120, 10.275], ["M9", 79.120, 13.475], ["M9", 79.120, 16.675], ["M9", 79.120, 19.875],
  ["M9", 78.000, 7.075], ["M9", 78.000, 10.275], ["M9", 78.000, 13.475], ["M9", 78.000, 16.675], ["M9", 78.000, 19.875],
  ["M9", 76.880, 7.075], ["M9", 76.880, 10.275], ["M9", 76.880, 13.475], ["M9", 76.880, 16.675], ["M9", 76.880, 19.875],
  ["M9", 75.760, 7.075], ["M9", 75.760, 10.275], ["M9", 75.760, 13.475], ["M9", 75.760, 16.675], ["M9", 75.760, 19.875],
  ["M9", 74.640, 7.075], ["M9", 74.640, 10.275], ["M9", 74.640, 13.475], ["M9", 74.640, 16.675], ["M9", 74.640, 19.875],
  ["M9", 73.520, 7.075], ["M9", 73.520, 10.275], ["M9", 73.520, 13.475], ["M9", 73.520, 16.675], ["M9", 73.520, 19.875],
  ["M9", 72.400, 7.075], ["M9", 72.400, 10.275], ["M9", 72.400, 13.475], ["M9", 72.400, 16.675], ["M9", 72.400, 19.875],
  ["M9", 71.280, 7.075], ["M9", 71.280, 10.275], ["M9", 71.280, 13.475], ["M9", 71.280, 16.675], ["M9", 71.280, 19.875],
  ["M9", 70.160, 7.075], ["M9", 70.160, 10.275], ["M9", 70.160, 13.475], ["M9", 70.160, 16.675], ["M9", 70.160, 19.875],
  ["M9", 69.040, 7.075], ["M9", 69.040, 10.275], ["M9", 69.040, 13.475], ["M9", 69.040, 16.675], ["M9", 69.040, 19.875],
  ["M9", 67.920, 7.075], ["M9", 67.920, 10.275], ["M9", 67.920, 13.475], ["M9", 67.920, 16.675], ["M9", 67.920, 19.875],
  ["M9", 182.160, 7.075], ["M9", 182.160, 10.275], ["M9", 182.160, 13.475], ["M9", 182.160, 16.675], ["M9", 182.160, 19.875],
  ["M9", 181.040, 7.075], ["M9", 181.040, 10.275], ["M9", 181.040, 13.475], ["M9", 181.040, 16.675], ["M9", 181.040, 19.875],
  ["M9", 179.920, 7.075], ["M9", 179.920, 10.275], ["M9", 179.920, 13.475], ["M9", 179.920, 16.675], ["M9", 179.920, 19.875],
  ["M9", 178.800, 7.075], ["M9", 178.800, 10.275], ["M9", 178.800, 13.475], ["M9", 178.800, 16.675], ["M9", 178.800, 19.875],
  ["M9", 177.680, 7.075], ["M9", 177.680, 10.275], ["M9", 177.680, 13.475], ["M9", 177.680, 16.675], ["M9", 177.680, 19.875],
  ["M9", 176.560, 7.075], ["M9", 176.560, 10.275], ["M9", 176.560, 13.475], ["M9", 176.560, 16.675], ["M9", 176.560, 19.875],
  ["M9", 175.440, 7.075], ["M9", 175.440, 10.275], ["M9", 175.440, 13.475], ["M9", 175.440, 16.675], ["M9", 175.440, 19.875],
  ["M9", 174.320, 7.075], ["M9", 174.320, 10.275], ["M9", 174.320, 13.475], ["M9", 174.320, 16.675], ["M9", 174.320, 19.875],
  ["M9", 173.200, 7.075], ["M9", 173.200, 10.275], ["M9", 173.200, 13.475], ["M9", 173.200, 16.675], ["M9", 173.200, 19.875],
  ["M9", 172.080, 7.075], ["M9", 172.080, 10.275], ["M9", 172.080, 13.475], ["M9", 172.080, 16.675], ["M9", 172.080, 19.875],
  ["M9", 170.960, 7.075], ["M9", 170.960, 10.275], ["M9", 170.960, 13.475], ["M9", 170.960, 16.675], ["M9", 170.960, 19.875],
  ["M9", 169.840, 7.075], ["M9", 169.840, 10.275], ["M9", 169.840, 13.475], ["M9", 169.840, 16.675], ["M9", 169.840, 19.875],
  ["M9", 168.720, 7.075], ["M9", 168.720, 10.275], ["M9", 168.720, 13.475], ["M9", 168.720, 16.675], ["M9", 168.720, 19.875],
  ["M9", 167.600, 7.075], ["M9", 167.600, 10.275], ["M9", 167.600, 13.475], ["M9", 167.600, 16.675], ["M9", 167.600, 19.875],
  ["M9", 282.960, 7.075], ["M9", 282.960, 10.275], ["M9", 282.960, 13.475], ["M9", 282.960, 16.675], ["M9", 282.960, 19.875],
  ["M9", 281.840, 7.075], ["M9", 281.840, 10.275], ["M9", 281.840, 13.475], ["M9", 281.840, 16.675], ["M9", 281.840, 19.875],
  ["M9", 280.720, 7.075], ["M9", 280.720, 10.275], ["M9", 280.720, 13.475], ["M9", 280.720, 16.675], ["M9", 280.720, 19.875],
  ["M9", 279.600, 7.075], ["M9", 279.600, 10.275], ["M9", 279.600, 13.475], ["M9", 279.600, 16.675], ["M9", 279.600, 19.875],
  ["M9", 278.480, 7.075], ["M9", 278.480, 10.275], ["M9", 278.480, 13.475], ["M9", 278.480, 16.675], ["M9", 278.480, 19.875],
  ["M9", 277.360, 7.075], ["M9", 277.360, 10.275], ["M9", 277.360, 13.475], ["M9", 277.360, 16.675], ["M9", 277.360, 19.875],
  ["M9", 276.240, 7.075], ["M9", 276.240, 10.275], ["M9", 276.240, 13.475], ["M9", 276.240, 16.675], ["M9", 276.240, 19.875],
  ["M9", 275.120, 7.075], ["M9", 275.120, 10.275], ["M9", 275.120, 13.475], ["M9", 275.120, 16.675], ["M9", 275.120, 19.875],
  ["M9", 274.000, 7.075], ["M9", 274.000, 10.275], ["M9", 274.000, 13.475], ["M9", 274.000, 16.675], ["M9", 274.000, 19.875],
  ["M9", 272.880, 7.075], ["M9", 272.880, 10.275], ["M9", 272.880, 13.475], ["M9", 272.880, 16.675], ["M9", 272.880, 19.875],
  ["M9", 271.760, 7.075], ["M9", 271.760, 10.275], ["M9", 271.760, 13.475], ["M9", 271.760, 16.675], ["M9", 271.760, 19.875],
  ["M9", 270.640, 7.075], ["M9", 270.640, 10.275], ["M9", 270.640, 13.475], ["M9", 270.640, 16.675], ["M9", 270.640, 19.875],
  ["M9", 269.520, 7.075], ["M9", 269.520, 10.275], ["M9", 269.520, 13.475], ["M9", 269.520, 16.675], ["M9", 269.520, 19.875],
  ["M9", 268.400, 7.075], ["M9", 268.400, 10.275], ["M9", 268.400, 13.475], ["M9", 268.400, 16.675], ["M9", 268.400, 19.875],
  ["M9", 267.280, 7.075], ["M9", 267.280, 10.275], ["M9", 267.280, 13.475], ["M9", 267.280, 16.675], ["M9", 267.280, 19.875]]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wstrb"]
reason = "the control registers take write data bits 5:0 and 31 only, and write strobes are ignored, as the interface specification states"
