include = "signoff/tbm_top.limits.toml"
design = "design.json"
# the constraint audit over the extracted slice ran past the default hour
patience = 3

[files]
synth = "build/tbm_top/synth/tbm_top.v"
def = "build/tbm_top/final/tbm_top.def"
gds = "build/tbm_top/final/tbm_top.gds"

# feed points under the bump pads: a 40 um array per rail, VSS offset by 20 um in x and y,
# five points along the M9 strap under each 16 um pad
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
  ["M9", 9.28, 12.0], ["M9", 9.28, 16.0], ["M9", 9.28, 20.0], ["M9", 9.28, 24.0], ["M9", 9.28, 28.0],
  ["M9", 49.28, 12.0], ["M9", 49.28, 16.0], ["M9", 49.28, 20.0], ["M9", 49.28, 24.0], ["M9", 49.28, 28.0],
  ["M9", 89.28, 12.0], ["M9", 89.28, 16.0], ["M9", 89.28, 20.0], ["M9", 89.28, 24.0], ["M9", 89.28, 28.0],
  ["M9", 129.28, 12.0], ["M9", 129.28, 16.0], ["M9", 129.28, 20.0], ["M9", 129.28, 24.0], ["M9", 129.28, 28.0],
  ["M9", 169.28, 12.0], ["M9", 169.28, 16.0], ["M9", 169.28, 20.0], ["M9", 169.28, 24.0], ["M9", 169.28, 28.0],
  ["M9", 209.28, 12.0], ["M9", 209.28, 16.0], ["M9", 209.28, 20.0], ["M9", 209.28, 24.0], ["M9", 209.28, 28.0],
  ["M9", 249.28, 12.0], ["M9", 249.28, 16.0], ["M9", 249.28, 20.0], ["M9", 249.28, 24.0], ["M9", 249.28, 28.0],
  ["M9", 289.28, 12.0], ["M9", 289.28, 16.0], ["M9", 289.28, 20.0], ["M9", 289.28, 24.0], ["M9", 289.28, 28.0],
  ["M9", 329.28, 12.0], ["M9", 329.28, 16.0], ["M9", 329.28, 20.0], ["M9", 329.28, 24.0], ["M9", 329.28, 28.0],
  ["M9", 369.28, 12.0], ["M9", 369.28, 16.0], ["M9", 369.28, 20.0], ["M9", 369.28, 24.0], ["M9", 369.28, 28.0],
  ["M9", 409.28, 12.0], ["M9", 409.28, 16.0], ["M9", 409.28, 20.0], ["M9", 409.28, 24.0], ["M9", 409.28, 28.0],
  ["M9", 9.28, 52.0], ["M9", 9.28, 56.0], ["M9", 9.28, 60.0], ["M9", 9.28, 64.0], ["M9", 9.28, 68.0],
  ["M9", 49.28, 52.0], ["M9", 49.28, 56.0], ["M9", 49.28, 60.0], ["M9", 49.28, 64.0], ["M9", 49.28, 68.0],
  ["M9", 89.28, 52.0], ["M9", 89.28, 56.0], ["M9", 89.28, 60.0], ["M9", 89.28, 64.0], ["M9", 89.28, 68.0],
  ["M9", 129.28, 52.0], ["M9", 129.28, 56.0], ["M9", 129.28, 60.0], ["M9", 129.28, 64.0], ["M9", 129.28, 68.0],
  ["M9", 169.28, 52.0], ["M9", 169.28, 56.0], ["M9", 169.28, 60.0], ["M9", 169.28, 64.0], ["M9", 169.28, 68.0],
  ["M9", 209.28, 52.0], ["M9", 209.28, 56.0], ["M9", 209.28, 60.0], ["M9", 209.28, 64.0], ["M9", 209.28, 68.0],
  ["M9", 249.28, 52.0], ["M9", 249.28, 56.0], ["M9", 249.28, 60.0], ["M9", 249.28, 64.0], ["M9", 249.28, 68.0],
  ["M9", 289.28, 52.0], ["M9", 289.28, 56.0], ["M9", 289.28, 60.0], ["M9", 289.28, 64.0], ["M9", 289.28, 68.0],
  ["M9", 329.28, 52.0], ["M9", 329.28, 56.0], ["M9", 329.28, 60.0], ["M9", 329.28, 64.0], ["M9", 329.28, 68.0],
  ["M9", 369.28, 52.0], ["M9", 369.28, 56.0], ["M9", 369.28, 60.0], ["M9", 369.28, 64.0], ["M9", 369.28, 68.0],
  ["M9", 409.28, 52.0], ["M9", 409.28, 56.0], ["M9", 409.28, 60.0], ["M9", 409.28, 64.0], ["M9", 409.28, 68.0],
  ["M9", 9.28, 92.0], ["M9", 9.28, 96.0], ["M9", 9.28, 100.0], ["M9", 9.28, 104.0], ["M9", 9.28, 108.0],
  ["M9", 49.28, 92.0], ["M9", 49.28, 96.0], ["M9", 49.28, 100.0], ["M9", 49.28, 104.0], ["M9", 49.28, 108.0],
  ["M9", 89.28, 92.0], ["M9", 89.28, 96.0], ["M9", 89.28, 100.0], ["M9", 89.28, 104.0], ["M9", 89.28, 108.0],
  ["M9", 129.28, 92.0], ["M9", 129.28, 96.0], ["M9", 129.28, 100.0], ["M9", 129.28, 104.0], ["M9", 129.28, 108.0],
  ["M9", 169.28, 92.0], ["M9", 169.28, 96.0], ["M9", 169.28, 100.0], ["M9", 169.28, 104.0], ["M9", 169.28, 108.0],
  ["M9", 209.28, 92.0], ["M9", 209.28, 96.0], ["M9", 209.28, 100.0], ["M9", 209.28, 104.0], ["M9", 209.28, 108.0],
  ["M9", 249.28, 92.0], ["M9", 249.28, 96.0], ["M9", 249.28, 100.0], ["M9", 249.28, 104.0], ["M9", 249.28, 108.0],
  ["M9", 289.28, 92.0], ["M9", 289.28, 96.0], ["M9", 289.28, 100.0], ["M9", 289.28, 104.0], ["M9", 289.28, 108.0],
  ["M9", 329.28, 92.0], ["M9", 329.28, 96.0], ["M9", 329.28, 100.0], ["M9", 329.28, 104.0], ["M9", 329.28, 108.0],
  ["M9", 369.28, 92.0], ["M9", 369.28, 96.0], ["M9", 369.28, 100.0], ["M9", 369.28, 104.0], ["M9", 369.28, 108.0],
  ["M9", 409.28, 92.0], ["M9", 409.28, 96.0], ["M9", 409.28, 100.0], ["M9", 409.28, 104.0], ["M9", 409.28, 108.0],
  ["M9", 9.28, 132.0], ["M9", 9.28, 136.0], ["M9", 9.28, 140.0], ["M9", 9.28, 144.0], ["M9", 9.28, 148.0],
  ["M9", 49.28, 132.0], ["M9", 49.28, 136.0], ["M9", 49.28, 140.0], ["M9", 49.28, 144.0], ["M9", 49.28, 148.0],
  ["M9", 89.28, 132.0], ["M9", 89.28, 136.0], ["M9", 89.28, 140.0], ["M9", 89.28, 144.0], ["M9", 89.28, 148.0],
  ["M9", 129.28, 132.0], ["M9", 129.28, 136.0], ["M9", 129.28, 140.0], ["M9", 129.28, 144.0], ["M9", 129.28, 148.0],
  ["M9", 169.28, 132.0], ["M9", 169.28, 136.0], ["M9", 169.28, 140.0], ["M9", 169.28, 144.0], ["M9", 169.28, 148.0],
  ["M9", 209.28, 132.0], ["M9", 209.28, 136.0], ["M9", 209.28, 140.0], ["M9", 209.28, 144.0], ["M9", 209.28, 148.0],
  ["M9", 249.28, 132.0], ["M9", 249.28, 136.0], ["M9", 249.28, 140.0], ["M9", 249.28, 144.0], ["M9", 249.28, 148.0],
  ["M9", 289.28, 132.0], ["M9", 289.28, 136.0], ["M9", 289.28, 140.0], ["M9", 289.28, 144.0], ["M9", 289.28, 148.0],
  ["M9", 329.28, 132.0], ["M9", 329.28, 136.0], ["M9", 329.28, 140.0], ["M9", 329.28, 144.0], ["M9", 329.28, 148.0],
  ["M9", 369.28, 132.0], ["M9", 369.28, 136.0], ["M9", 369.28, 140.0], ["M9", 369.28, 144.0], ["M9", 369.28, 148.0],
  ["M9", 409.28, 132.0], ["M9", 409.28, 136.0], ["M9", 409.28, 140.0], ["M9", 409.28, 144.0], ["M9", 409.28, 148.0],
  ["M9", 9.28, 172.0], ["M9", 9.28, 176.0], ["M9", 9.28, 180.0], ["M9", 9.28, 184.0], ["M9", 9.28, 188.0],
  ["M9", 49.28, 172.0], ["M9", 49.28, 176.0], ["M9", 49.28, 180.0], ["M9", 49.28, 184.0], ["M9", 49.28, 188.0],
  ["M9", 89.28, 172.0], ["M9", 89.28, 176.0], ["M9", 89.28, 180.0], ["M9", 89.28, 184.0], ["M9", 89.28, 188.0],
  ["M9", 129.28, 172.0], ["M9", 129.28, 176.0], ["M9", 129.28, 180.0], ["M9", 129.28, 184.0], ["M9", 129.28, 188.0],
  ["M9", 169.28, 172.0], ["M9", 169.28, 176.0], ["M9", 169.28, 180.0], ["M9", 169.28, 184.0], ["M9", 169.28, 188.0],
  ["M9", 209.28, 172.0], ["M9", 209.28, 176.0], ["M9", 209.28, 180.0], ["M9", 209.28, 184.0], ["M9", 209.28, 188.0],
  ["M9", 249.28, 172.0], ["M9", 249.28, 176.0], ["M9", 249.28, 180.0], ["M9", 249.28, 184.0], ["M9", 249.28, 188.0],
  ["M9", 289.28, 172.0], ["M9", 289.28, 176.0], ["M9", 289.28, 180.0], ["M9", 289.28, 184.0], ["M9", 289.28, 188.0],
  ["M9", 329.28, 172.0], ["M9", 329.28, 176.0], ["M9", 329.28, 180.0], ["M9", 329.28, 184.0], ["M9", 329.28, 188.0],
  ["M9", 369.28, 172.0], ["M9", 369.28, 176.0], ["M9", 369.28, 180.0], ["M9", 369.28, 184.0], ["M9", 369.28, 188.0],
  ["M9", 409.28, 172.0], ["M9", 409.28, 176.0], ["M9", 409.28, 180.0], ["M9", 409.28, 184.0], ["M9", 409.28, 188.0],
  ["M9", 9.28, 212.0], ["M9", 9.28, 216.0], ["M9", 9.28, 220.0], ["M9", 9.28, 224.0], ["M9", 9.28, 228.0],
  ["M9", 49.28, 212.0], ["M9", 49.28, 216.0], ["M9", 49.28, 220.0], ["M9", 49.28, 224.0], ["M9", 49.28, 228.0],
  ["M9", 89.28, 212.0], ["M9", 89.28, 216.0], ["M9", 89.28, 220.0], ["M9", 89.28, 224.0], ["M9", 89.28, 228.0],
  ["M9", 129.28, 212.0], ["M9", 129.28, 216.0], ["M9", 129.28, 220.0], ["M9", 129.28, 224.0], ["M9", 129.28, 228.0],
  ["M9", 169.28, 212.0], ["M9", 169.28, 216.0], ["M9", 169.28, 220.0], ["M9", 169.28, 224.0], ["M9", 169.28, 228.0],
  ["M9", 209.28, 212.0], ["M9", 209.28, 216.0], ["M9", 209.28, 220.0], ["M9", 209.28, 224.0], ["M9", 209.28, 228.0],
  ["M9", 249.28, 212.0], ["M9", 249.28, 216.0], ["M9", 249.28, 220.0], ["M9", 249.28, 224.0], ["M9", 249.28, 228.0],
  ["M9", 289.28, 212.0], ["M9", 289.28, 216.0], ["M9", 289.28, 220.0], ["M9", 289.28, 224.0], ["M9", 289.28, 228.0],
  ["M9", 329.28, 212.0], ["M9", 329.28, 216.0], ["M9", 329.28, 220.0], ["M9", 329.28, 224.0], ["M9", 329.28, 228.0],
  ["M9", 369.28, 212.0], ["M9", 369.28, 216.0], ["M9", 369.28, 220.0], ["M9", 369.28, 224.0], ["M9", 369.28, 228.0],
  ["M9", 409.28, 212.0], ["M9", 409.28, 216.0], ["M9", 409.28, 220.0], ["M9", 409.28, 224.0], ["M9", 409.28, 228.0],
  ["M9", 9.28, 252.0], ["M9", 9.28, 256.0], ["M9", 9.28, 260.0], ["M9", 9.28, 264.0], ["M9", 9.28, 268.0],
  ["M9", 49.28, 252.0], ["M9", 49.28, 256.0], ["M9", 49.28, 260.0], ["M9", 49.28, 264.0], ["M9", 49.28, 268.0],
  ["M9", 89.28, 252.0], ["M9", 89.28, 256.0], ["M9", 89.28, 260.0], ["M9", 89.28, 264.0], ["M9", 89.28, 268.0],
  ["M9", 129.28, 252.0], ["M9", 129.28, 256.0], ["M9", 129.28, 260.0], ["M9", 129.28, 264.0], ["M9", 129.28, 268.0],
  ["M9", 169.28, 252.0], ["M9", 169.28, 256.0], ["M9", 169.28, 260.0], ["M9", 169.28, 264.0], ["M9", 169.28, 268.0],
  ["M9", 209.28, 252.0], ["M9", 209.28, 256.0], ["M9", 209.28, 260.0], ["M9", 209.28, 264.0], ["M9", 209.28, 268.0],
  ["M9", 249.28, 252.0], ["M9", 249.28, 256.0], ["M9", 249.28, 260.0], ["M9", 249.28, 264.0], ["M9", 249.28, 268.0],
  ["M9", 289.28, 252.0], ["M9", 289.28, 256.0], ["M9", 289.28, 260.0], ["M9", 289.28, 264.0], ["M9", 289.28, 268.0],
  ["M9", 329.28, 252.0], ["M9", 329.28, 256.0], ["M9", 329.28, 260.0], ["M9", 329.28, 264.0], ["M9", 329.28, 268.0],
  ["M9", 369.28, 252.0], ["M9", 369.28, 256.0], ["M9", 369.28, 260.0], ["M9", 369.28, 264.0], ["M9", 369.28, 268.0],
  ["M9", 409.28, 252.0], ["M9", 409.28, 256.0], ["M9", 409.28, 260.0], ["M9", 409.28, 264.0], ["M9", 409.28, 268.0],
  ["M9", 9.28, 292.0], ["M9", 9.28, 296.0], ["M9", 9.28, 300.0], ["M9", 9.28, 304.0], ["M9", 9.28, 308.0],
  ["M9", 49.28, 292.0], ["M9", 49.28, 296.0], ["M9", 49.28, 300.0], ["M9", 49.28, 304.0], ["M9", 49.28, 308.0],
  ["M9", 89.28, 292.0], ["M9", 89.28, 296.0], ["M9", 89.28, 300.0], ["M9", 89.28, 304.0], ["M9", 89.28, 308.0],
  ["M9", 129.28, 292.0], ["M9", 129.28, 296.0], ["M9", 129.28, 300.0], ["M9", 129.28, 304.0], ["M9", 129.28, 308.0],
  ["M9", 169.28, 292.0], ["M9", 169.28, 296.0], ["M9", 169.28, 300.0], ["M9", 169.28, 304.0], ["M9", 169.28, 308.0],
  ["M9", 209.28, 292.0], ["M9", 209.28, 296.0], ["M9", 209.28, 300.0], ["M9", 209.28, 304.0], ["M9", 209.28, 308.0],
  ["M9", 249.28, 292.0], ["M9", 249.28, 296.0], ["M9", 249.28, 300.0], ["M9", 249.28, 304.0], ["M9", 249.28, 308.0],
  ["M9", 289.28, 292.0], ["M9", 289.28, 296.0], ["M9", 289.28, 300.0], ["M9", 289.28, 304.0], ["M9", 289.28, 308.0],
  ["M9", 329.28, 292.0], ["M9", 329.28, 296.0], ["M9", 329.28, 300.0], ["M9", 329.28, 304.0], ["M9", 329.28, 308.0],
  ["M9", 369.28, 292.0], ["M9", 369.28, 296.0], ["M9", 369.28, 300.0], ["M9", 369.28, 304.0], ["M9", 369.28, 308.0],
  ["M9", 409.28, 292.0], ["M9", 409.28, 296.0], ["M9", 409.28, 300.0], ["M9", 409.28, 304.0], ["M9", 409.28, 308.0],
  ["M9", 9.28, 332.0], ["M9", 9.28, 336.0], ["M9", 9.28, 340.0], ["M9", 9.28, 344.0], ["M9", 9.28, 348.0],
  ["M9", 49.28, 332.0], ["M9", 49.28, 336.0], ["M9", 49.28, 340.0], ["M9", 49.28, 344.0], ["M9", 49.28, 348.0],
  ["M9", 89.28, 332.0], ["M9", 89.28, 336.0], ["M9", 89.28, 340.0], ["M9", 89.28, 344.0], ["M9", 89.28, 348.0],
  ["M9", 129.28, 332.0], ["M9", 129.28, 336.0], ["M9", 129.28, 340.0], ["M9", 129.28, 344.0], ["M9", 129.28, 348.0],
  ["M9", 169.28, 332.0], ["M9", 169.28, 336.0], ["M9", 169.28, 340.0], ["M9", 169.28, 344.0], ["M9", 169.28, 348.0],
  ["M9", 209.28, 332.0], ["M9", 209.28, 336.0], ["M9", 209.28, 340.0], ["M9", 209.28, 344.0], ["M9", 209.28, 348.0],
  ["M9", 249.28, 332.0], ["M9", 249.28, 336.0], ["M9", 249.28, 340.0], ["M9", 249.28, 344.0], ["M9", 249.28, 348.0],
  ["M9", 289.28, 332.0], ["M9", 289.28, 336.0], ["M9", 289.28, 340.0], ["M9", 289.28, 344.0], ["M9", 289.28, 348.0],
  ["M9", 329.28, 332.0], ["M9", 329.28, 336.0], ["M9", 329.28, 340.0], ["M9", 329.28, 344.0], ["M9", 329.28, 348.0],
  ["M9", 369.28, 332.0], ["M9", 369.28, 336.0], ["M9", 369.28, 340.0], ["M9", 369.28, 344.0], ["M9", 369.28, 348.0],
  ["M9", 409.28, 332.0], ["M9", 409.28, 336.0], ["M9", 409.28, 340.0], ["M9", 409.28, 344.0], ["M9", 409.28, 348.0],
  ["M9", 9.28, 372.0], ["M9", 9.28, 376.0], ["M9", 9.28, 380.0], ["M9", 9.28, 384.0], ["M9", 9.28, 388.0],
  ["M9", 49.28, 372.0], ["M9", 49.28, 376.0], ["M9", 49.28, 380.0], ["M9", 49.28, 384.0], ["M9", 49.28, 388.0],
  ["M9", 89.28, 372.0], ["M9", 89.28, 376.0], ["M9", 89.28, 380.0], ["M9", 89.28, 384.0], ["M9", 89.28, 388.0],
  ["M9", 129.28, 372.0], ["M9", 129.28, 376.0], ["M9", 129.28, 380.0], ["M9", 129.28, 384.0], ["M9", 129.28, 388.0],
  ["M9", 169.28, 372.0], ["M9", 169.28, 376.0], ["M9", 169.28, 380.0], ["M9", 169.28, 384.0], ["M9", 169.28, 388.0],
  ["M9", 209.28, 372.0], ["M9", 209.28, 376.0], ["M9", 209.28, 380.0], ["M9", 209.28, 384.0], ["M9", 209.28, 388.0],
  ["M9", 249.28, 372.0], ["M9", 249.28, 376.0], ["M9", 249.28, 380.0], ["M9", 249.28, 384.0], ["M9", 249.28, 388.0],
  ["M9", 289.28, 372.0], ["M9", 289.28, 376.0], ["M9", 289.28, 380.0], ["M9", 289.28, 384.0], ["M9", 289.28, 388.0],
  ["M9", 329.28, 372.0], ["M9", 329.28, 376.0], ["M9", 329.28, 380.0], ["M9", 329.28, 384.0], ["M9", 329.28, 388.0],
  ["M9", 369.28, 372.0], ["M9", 369.28, 376.0], ["M9", 369.28, 380.0], ["M9", 369.28, 384.0], ["M9", 369.28, 388.0],
  ["M9", 409.28, 372.0], ["M9", 409.28, 376.0], ["M9", 409.28, 380.0], ["M9", 409.28, 384.0], ["M9", 409.28, 388.0],
  ["M9", 9.28, 412.0], ["M9", 9.28, 416.0], ["M9", 9.28, 420.0], ["M9", 9.28, 424.0], ["M9", 9.28, 428.0],
  ["M9", 49.28, 412.0], ["M9", 49.28, 416.0], ["M9", 49.28, 420.0], ["M9", 49.28, 424.0], ["M9", 49.28, 428.0],
  ["M9", 89.28, 412.0], ["M9", 89.28, 416.0], ["M9", 89.28, 420.0], ["M9", 89.28, 424.0], ["M9", 89.28, 428.0],
  ["M9", 129.28, 412.0], ["M9", 129.28, 416.0], ["M9", 129.28, 420.0], ["M9", 129.28, 424.0], ["M9", 129.28, 428.0],
  ["M9", 169.28, 412.0], ["M9", 169.28, 416.0], ["M9", 169.28, 420.0], ["M9", 169.28, 424.0], ["M9", 169.28, 428.0],
  ["M9", 209.28, 412.0], ["M9", 209.28, 416.0], ["M9", 209.28, 420.0], ["M9", 209.28, 424.0], ["M9", 209.28, 428.0],
  ["M9", 249.28, 412.0], ["M9", 249.28, 416.0], ["M9", 249.28, 420.0], ["M9", 249.28, 424.0], ["M9", 249.28, 428.0],
  ["M9", 289.28, 412.0], ["M9", 289.28, 416.0], ["M9", 289.28, 420.0], ["M9", 289.28, 424.0], ["M9", 289.28, 428.0],
  ["M9", 329.28, 412.0], ["M9", 329.28, 416.0], ["M9", 329.28, 420.0], ["M9", 329.28, 424.0], ["M9", 329.28, 428.0],
  ["M9", 369.28, 412.0], ["M9", 369.28, 416.0], ["M9", 369.28, 420.0], ["M9", 369.28, 424.0], ["M9", 369.28, 428.0],
  ["M9", 409.28, 412.0], ["M9", 409.28, 416.0], ["M9", 409.28, 420.0], ["M9", 409.28, 424.0], ["M9", 409.28, 428.0],
  ["M9", 9.28, 452.0], ["M9", 9.28, 456.0], ["M9", 9.28, 460.0], ["M9", 9.28, 464.0], ["M9", 9.28, 468.0],
  ["M9", 49.28, 452.0], ["M9", 49.28, 456.0], ["M9", 49.28, 460.0], ["M9", 49.28, 464.0], ["M9", 49.28, 468.0],
  ["M9", 89.28, 452.0], ["M9", 89.28, 456.0], ["M9", 89.28, 460.0], ["M9", 89.28, 464.0], ["M9", 89.28, 468.0],
  ["M9", 129.28, 452.0], ["M9", 129.28, 456.0], ["M9", 129.28, 460.0], ["M9", 129.28, 464.0], ["M9", 129.28, 468.0],
  ["M9", 169.28, 452.0], ["M9", 169.28, 456.0], ["M9", 169.28, 460.0], ["M9", 169.28, 464.0], ["M9", 169.28, 468.0],
  ["M9", 209.28, 452.0], ["M9", 209.28, 456.0], ["M9", 209.28, 460.0], ["M9", 209.28, 464.0], ["M9", 209.28, 468.0],
  ["M9", 249.28, 452.0], ["M9", 249.28, 456.0], ["M9", 249.28, 460.0], ["M9", 249.28, 464.0], ["M9", 249.28, 468.0],
  ["M9", 289.28, 452.0], ["M9", 289.28, 456.0], ["M9", 289.28, 460.0], ["M9", 289.28, 464.0], ["M9", 289.28, 468.0],
  ["M9", 329.28, 452.0], ["M9", 329.28, 456.0], ["M9", 329.28, 460.0], ["M9", 329.28, 464.0], ["M9", 329.28, 468.0],
  ["M9", 369.28, 452.0], ["M9", 369.28, 456.0], ["M9", 369.28, 460.0], ["M9", 369.28, 464.0], ["M9", 369.28, 468.0],
  ["M9", 409.28, 452.0], ["M9", 409.28, 456.0], ["M9", 409.28, 460.0], ["M9", 409.28, 464.0], ["M9", 409.28, 468.0],
  ["M9", 9.28, 492.0], ["M9", 9.28, 496.0], ["M9", 9.28, 500.0], ["M9", 9.28, 504.0], ["M9", 9.28, 508.0],
  ["M9", 49.28, 492.0], ["M9", 49.28, 496.0], ["M9", 49.28, 500.0], ["M9", 49.28, 504.0], ["M9", 49.28, 508.0],
  ["M9", 89.28, 492.0], ["M9", 89.28, 496.0], ["M9", 89.28, 500.0], ["M9", 89.28, 504.0], ["M9", 89.28, 508.0],
  ["M9", 129.28, 492.0], ["M9", 129.28, 496.0], ["M9", 129.28, 500.0], ["M9", 129.28, 504.0], ["M9", 129.28, 508.0],
  ["M9", 169.28, 492.0], ["M9", 169.28, 496.0], ["M9", 169.28, 500.0], ["M9", 169.28, 504.0], ["M9", 169.28, 508.0],
  ["M9", 209.28, 492.0], ["M9", 209.28, 496.0], ["M9", 209.28, 500.0], ["M9", 209.28, 504.0], ["M9", 209.28, 508.0],
  ["M9", 249.28, 492.0], ["M9", 249.28, 496.0], ["M9", 249.28, 500.0], ["M9", 249.28, 504.0], ["M9", 249.28, 508.0],
  ["M9", 289.28, 492.0], ["M9", 289.28, 496.0], ["M9", 289.28, 500.0], ["M9", 289.28, 504.0], ["M9", 289.28, 508.0],
  ["M9", 329.28, 492.0], ["M9", 329.28, 496.0], ["M9", 329.28, 500.0], ["M9", 329.28, 504.0], ["M9", 329.28, 508.0],
  ["M9", 369.28, 492.0], ["M9", 369.28, 496.0], ["M9", 369.28, 500.0], ["M9", 369.28, 504.0], ["M9", 369.28, 508.0],
  ["M9", 409.28, 492.0], ["M9", 409.28, 496.0], ["M9", 409.28, 500.0], ["M9", 409.28, 504.0], ["M9", 409.28, 508.0],
  ["M9", 9.28, 532.0], ["M9", 9.28, 536.0], ["M9", 9.28, 540.0], ["M9", 9.28, 544.0], ["M9", 9.28, 548.0],
  ["M9", 49.28, 532.0], ["M9", 49.28, 536.0], ["M9", 49.28, 540.0], ["M9", 49.28, 544.0], ["M9", 49.28, 548.0],
  ["M9", 89.28, 532.0], ["M9", 89.28, 536.0], ["M9", 89.28, 540.0], ["M9", 89.28, 544.0], ["M9", 89.28, 548.0],
  ["M9", 129.28, 532.0], ["M9", 129.28, 536.0], ["M9", 129.28, 540.0], ["M9", 129.28, 544.0], ["M9", 129.28, 548.0],
  ["M9", 169.28, 532.0], ["M9", 169.28, 536.0], ["M9", 169.28, 540.0], ["M9", 169.28, 544.0], ["M9", 169.28, 548.0],
  ["M9", 209.28, 532.0], ["M9", 209.28, 536.0], ["M9", 209.28, 540.0], ["M9", 209.28, 544.0], ["M9", 209.28, 548.0],
  ["M9", 249.28, 532.0], ["M9", 249.28, 536.0], ["M9", 249.28, 540.0], ["M9", 249.28, 544.0], ["M9", 249.28, 548.0],
  ["M9", 289.28, 532.0], ["M9", 289.28, 536.0], ["M9", 289.28, 540.0], ["M9", 289.28, 544.0], ["M9", 289.28, 548.0],
  ["M9", 329.28, 532.0], ["M9", 329.28, 536.0], ["M9", 329.28, 540.0], ["M9", 329.28, 544.0], ["M9", 329.28, 548.0],
  ["M9", 369.28, 532.0], ["M9", 369.28, 536.0], ["M9", 369.28, 540.0], ["M9", 369.28, 544.0], ["M9", 369.28, 548.0],
  ["M9", 409.28, 532.0], ["M9", 409.28, 536.0], ["M9", 409.28, 540.0], ["M9", 409.28, 544.0], ["M9", 409.28, 548.0],
  ["M9", 9.28, 572.0], ["M9", 9.28, 576.0], ["M9", 9.28, 580.0], ["M9", 9.28, 584.0], ["M9", 9.28, 588.0],
  ["M9", 49.28, 572.0], ["M9", 49.28, 576.0], ["M9", 49.28, 580.0], ["M9", 49.28, 584.0], ["M9", 49.28, 588.0],
  ["M9", 89.28, 572.0], ["M9", 89.28, 576.0], ["M9", 89.28, 580.0], ["M9", 89.28, 584.0], ["M9", 89.28, 588.0],
  ["M9", 129.28, 572.0], ["M9", 129.28, 576.0], ["M9", 129.28, 580.0], ["M9", 129.28, 584.0], ["M9", 129.28, 588.0],
  ["M9", 169.28, 572.0], ["M9", 169.28, 576.0], ["M9", 169.28, 580.0], ["M9", 169.28, 584.0], ["M9", 169.28, 588.0],
  ["M9", 209.28, 572.0], ["M9", 209.28, 576.0], ["M9", 209.28, 580.0], ["M9", 209.28, 584.0], ["M9", 209.28, 588.0],
  ["M9", 249.28, 572.0], ["M9", 249.28, 576.0], ["M9", 249.28, 580.0], ["M9", 249.28, 584.0], ["M9", 249.28, 588.0],
  ["M9", 289.28, 572.0], ["M9", 289.28, 576.0], ["M9", 289.28, 580.0], ["M9", 289.28, 584.0], ["M9", 289.28, 588.0],
  ["M9", 329.28, 572.0], ["M9", 329.28, 576.0], ["M9", 329.28, 580.0], ["M9", 329.28, 584.0], ["M9", 329.28, 588.0],
  ["M9", 369.28, 572.0], ["M9", 369.28, 576.0], ["M9", 369.28, 580.0], ["M9", 369.28, 584.0], ["M9", 369.28, 588.0],
  ["M9", 409.28, 572.0], ["M9", 409.28, 576.0], ["M9", 409.28, 580.0], ["M9", 409.28, 584.0], ["M9", 409.28, 588.0],
]
sources.VSS = [
  ["M9", 26.08, 32.0], ["M9", 26.08, 36.0], ["M9", 26.08, 40.0], ["M9", 26.08, 44.0], ["M9", 26.08, 48.0],
  ["M9", 66.08, 32.0], ["M9", 66.08, 36.0], ["M9", 66.08, 40.0], ["M9", 66.08, 44.0], ["M9", 66.08, 48.0],
  ["M9", 106.08, 32.0], ["M9", 106.08, 36.0], ["M9", 106.08, 40.0], ["M9", 106.08, 44.0], ["M9", 106.08, 48.0],
  ["M9", 146.08, 32.0], ["M9", 146.08, 36.0], ["M9", 146.08, 40.0], ["M9", 146.08, 44.0], ["M9", 146.08, 48.0],
  ["M9", 186.08, 32.0], ["M9", 186.08, 36.0], ["M9", 186.08, 40.0], ["M9", 186.08, 44.0], ["M9", 186.08, 48.0],
  ["M9", 226.08, 32.0], ["M9", 226.08, 36.0], ["M9", 226.08, 40.0], ["M9", 226.08, 44.0], ["M9", 226.08, 48.0],
  ["M9", 266.08, 32.0], ["M9", 266.08, 36.0], ["M9", 266.08, 40.0], ["M9", 266.08, 44.0], ["M9", 266.08, 48.0],
  ["M9", 306.08, 32.0], ["M9", 306.08, 36.0], ["M9", 306.08, 40.0], ["M9", 306.08, 44.0], ["M9", 306.08, 48.0],
  ["M9", 346.08, 32.0], ["M9", 346.08, 36.0], ["M9", 346.08, 40.0], ["M9", 346.08, 44.0], ["M9", 346.08, 48.0],
  ["M9", 386.08, 32.0], ["M9", 386.08, 36.0], ["M9", 386.08, 40.0], ["M9", 386.08, 44.0], ["M9", 386.08, 48.0],
  ["M9", 26.08, 72.0], ["M9", 26.08, 76.0], ["M9", 26.08, 80.0], ["M9", 26.08, 84.0], ["M9", 26.08, 88.0],
  ["M9", 66.08, 72.0], ["M9", 66.08, 76.0], ["M9", 66.08, 80.0], ["M9", 66.08, 84.0], ["M9", 66.08, 88.0],
  ["M9", 106.08, 72.0], ["M9", 106.08, 76.0], ["M9", 106.08, 80.0], ["M9", 106.08, 84.0], ["M9", 106.08, 88.0],
  ["M9", 146.08, 72.0], ["M9", 146.08, 76.0], ["M9", 146.08, 80.0], ["M9", 146.08, 84.0], ["M9", 146.08, 88.0],
  ["M9", 186.08, 72.0], ["M9", 186.08, 76.0], ["M9", 186.08, 80.0], ["M9", 186.08, 84.0], ["M9", 186.08, 88.0],
  ["M9", 226.08, 72.0], ["M9", 226.08, 76.0], ["M9", 226.08, 80.0], ["M9", 226.08, 84.0], ["M9", 226.08, 88.0],
  ["M9", 266.08, 72.0], ["M9", 266.08, 76.0], ["M9", 266.08, 80.0], ["M9", 266.08, 84.0], ["M9", 266.08, 88.0],
  ["M9", 306.08, 72.0], ["M9", 306.08, 76.0], ["M9", 306.08, 80.0], ["M9", 306.08, 84.0], ["M9", 306.08, 88.0],
  ["M9", 346.08, 72.0], ["M9", 346.08, 76.0], ["M9", 346.08, 80.0], ["M9", 346.08, 84.0], ["M9", 346.08, 88.0],
  ["M9", 386.08, 72.0], ["M9", 386.08, 76.0], ["M9", 386.08, 80.0], ["M9", 386.08, 84.0], ["M9", 386.08, 88.0],
  ["M9", 26.08, 112.0], ["M9", 26.08, 116.0], ["M9", 26.08, 120.0], ["M9", 26.08, 124.0], ["M9", 26.08, 128.0],
  ["M9", 66.08, 112.0], ["M9", 66.08, 116.0], ["M9", 66.08, 120.0], ["M9", 66.08, 124.0], ["M9", 66.08, 128.0],
  ["M9", 106.08, 112.0], ["M9", 106.08, 116.0], ["M9", 106.08, 120.0], ["M9", 106.08, 124.0], ["M9", 106.08, 128.0],
  ["M9", 146.08, 112.0], ["M9", 146.08, 116.0], ["M9", 146.08, 120.0], ["M9", 146.08, 124.0], ["M9", 146.08, 128.0],
  ["M9", 186.08, 112.0], ["M9", 186.08, 116.0], ["M9", 186.08, 120.0], ["M9", 186.08, 124.0], ["M9", 186.08, 128.0],
  ["M9", 226.08, 112.0], ["M9", 226.08, 116.0], ["M9", 226.08, 120.0], ["M9", 226.08, 124.0], ["M9", 226.08, 128.0],
  ["M9", 266.08, 112.0], ["M9", 266.08, 116.0], ["M9", 266.08, 120.0], ["M9", 266.08, 124.0], ["M9", 266.08, 128.0],
  ["M9", 306.08, 112.0], ["M9", 306.08, 116.0], ["M9", 306.08, 120.0], ["M9", 306.08, 124.0], ["M9", 306.08, 128.0],
  ["M9", 346.08, 112.0], ["M9", 346.08, 116.0], ["M9", 346.08, 120.0], ["M9", 346.08, 124.0], ["M9", 346.08, 128.0],
  ["M9", 386.08, 112.0], ["M9", 386.08, 116.0], ["M9", 386.08, 120.0], ["M9", 386.08, 124.0], ["M9", 386.08, 128.0],
  ["M9", 26.08, 152.0], ["M9", 26.08, 156.0], ["M9", 26.08, 160.0], ["M9", 26.08, 164.0], ["M9", 26.08, 168.0],
  ["M9", 66.08, 152.0], ["M9", 66.08, 156.0], ["M9", 66.08, 160.0], ["M9", 66.08, 164.0], ["M9", 66.08, 168.0],
  ["M9", 106.08, 152.0], ["M9", 106.08, 156.0], ["M9", 106.08, 160.0], ["M9", 106.08, 164.0], ["M9", 106.08, 168.0],
  ["M9", 146.08, 152.0], ["M9", 146.08, 156.0], ["M9", 146.08, 160.0], ["M9", 146.08, 164.0], ["M9", 146.08, 168.0],
  ["M9", 186.08, 152.0], ["M9", 186.08, 156.0], ["M9", 186.08, 160.0], ["M9", 186.08, 164.0], ["M9", 186.08, 168.0],
  ["M9", 226.08, 152.0], ["M9", 226.08, 156.0], ["M9", 226.08, 160.0], ["M9", 226.08, 164.0], ["M9", 226.08, 168.0],
  ["M9", 266.08, 152.0], ["M9", 266.08, 156.0], ["M9", 266.08, 160.0], ["M9", 266.08, 164.0], ["M9", 266.08, 168.0],
  ["M9", 306.08, 152.0], ["M9", 306.08, 156.0], ["M9", 306.08, 160.0], ["M9", 306.08, 164.0], ["M9", 306.08, 168.0],
  ["M9", 346.08, 152.0], ["M9", 346.08, 156.0], ["M9", 346.08, 160.0], ["M9", 346.08, 164.0], ["M9", 346.08, 168.0],
  ["M9", 386.08, 152.0], ["M9", 386.08, 156.0], ["M9", 386.08, 160.0], ["M9", 386.08, 164.0], ["M9", 386.08, 168.0],
  ["M9", 26.08, 192.0], ["M9", 26.08, 196.0], ["M9", 26.08, 200.0], ["M9", 26.08, 204.0], ["M9", 26.08, 208.0],
  ["M9", 66.08, 192.0], ["M9", 66.08, 196.0], ["M9", 66.08, 200.0], ["M9", 66.08, 204.0], ["M9", 66.08, 208.0],
  ["M9", 106.08, 192.0], ["M9", 106.08, 196.0], ["M9", 106.08, 200.0], ["M9", 106.08, 204.0], ["M9", 106.08, 208.0],
  ["M9", 146.08, 192.0], ["M9", 146.08, 196.0], ["M9", 146.08, 200.0], ["M9", 146.08, 204.0], ["M9", 146.08, 208.0],
  ["M9", 186.08, 192.0], ["M9", 186.08, 196.0], ["M9", 186.08, 200.0], ["M9", 186.08, 204.0], ["M9", 186.08, 208.0],
  ["M9", 226.08, 192.0], ["M9", 226.08, 196.0], ["M9", 226.08, 200.0], ["M9", 226.08, 204.0], ["M9", 226.08, 208.0],
  ["M9", 266.08, 192.0], ["M9", 266.08, 196.0], ["M9", 266.08, 200.0], ["M9", 266.08, 204.0], ["M9", 266.08, 208.0],
  ["M9", 306.08, 192.0], ["M9", 306.08, 196.0], ["M9", 306.08, 200.0], ["M9", 306.08, 204.0], ["M9", 306.08, 208.0],
  ["M9", 346.08, 192.0], ["M9", 346.08, 196.0], ["M9", 346.08, 200.0], ["M9", 346.08, 204.0], ["M9", 346.08, 208.0],
  ["M9", 386.08, 192.0], ["M9", 386.08, 196.0], ["M9", 386.08, 200.0], ["M9", 386.08, 204.0], ["M9", 386.08, 208.0],
  ["M9", 26.08, 232.0], ["M9", 26.08, 236.0], ["M9", 26.08, 240.0], ["M9", 26.08, 244.0], ["M9", 26.08, 248.0],
  ["M9", 66.08, 232.0], ["M9", 66.08, 236.0], ["M9", 66.08, 240.0], ["M9", 66.08, 244.0], ["M9", 66.08, 248.0],
  ["M9", 106.08, 232.0], ["M9", 106.08, 236.0], ["M9", 106.08, 240.0], ["M9", 106.08, 244.0], ["M9", 106.08, 248.0],
  ["M9", 146.08, 232.0], ["M9", 146.08, 236.0], ["M9", 146.08, 240.0], ["M9", 146.08, 244.0], ["M9", 146.08, 248.0],
  ["M9", 186.08, 232.0], ["M9", 186.08, 236.0], ["M9", 186.08, 240.0], ["M9", 186.08, 244.0], ["M9", 186.08, 248.0],
  ["M9", 226.08, 232.0], ["M9", 226.08, 236.0], ["M9", 226.08, 240.0], ["M9", 226.08, 244.0], ["M9", 226.08, 248.0],
  ["M9", 266.08, 232.0], ["M9", 266.08, 236.0], ["M9", 266.08, 240.0], ["M9", 266.08, 244.0], ["M9", 266.08, 248.0],
  ["M9", 306.08, 232.0], ["M9", 306.08, 236.0], ["M9", 306.08, 240.0], ["M9", 306.08, 244.0], ["M9", 306.08, 248.0],
  ["M9", 346.08, 232.0], ["M9", 346.08, 236.0], ["M9", 346.08, 240.0], ["M9", 346.08, 244.0], ["M9", 346.08, 248.0],
  ["M9", 386.08, 232.0], ["M9", 386.08, 236.0], ["M9", 386.08, 240.0], ["M9", 386.08, 244.0], ["M9", 386.08, 248.0],
  ["M9", 26.08, 272.0], ["M9", 26.08, 276.0], ["M9", 26.08, 280.0], ["M9", 26.08, 284.0], ["M9", 26.08, 288.0],
  ["M9", 66.08, 272.0], ["M9", 66.08, 276.0], ["M9", 66.08, 280.0], ["M9", 66.08, 284.0], ["M9", 66.08, 288.0],
  ["M9", 106.08, 272.0], ["M9", 106.08, 276.0], ["M9", 106.08, 280.0], ["M9", 106.08, 284.0], ["M9", 106.08, 288.0],
  ["M9", 146.08, 272.0], ["M9", 146.08, 276.0], ["M9", 146.08, 280.0], ["M9", 146.08, 284.0], ["M9", 146.08, 288.0],
  ["M9", 186.08, 272.0], ["M9", 186.08, 276.0], ["M9", 186.08, 280.0], ["M9", 186.08, 284.0], ["M9", 186.08, 288.0],
  ["M9", 226.08, 272.0], ["M9", 226.08, 276.0], ["M9", 226.08, 280.0], ["M9", 226.08, 284.0], ["M9", 226.08, 288.0],
  ["M9", 266.08, 272.0], ["M9", 266.08, 276.0], ["M9", 266.08, 280.0], ["M9", 266.08, 284.0], ["M9", 266.08, 288.0],
  ["M9", 306.08, 272.0], ["M9", 306.08, 276.0], ["M9", 306.08, 280.0], ["M9", 306.08, 284.0], ["M9", 306.08, 288.0],
  ["M9", 346.08, 272.0], ["M9", 346.08, 276.0], ["M9", 346.08, 280.0], ["M9", 346.08, 284.0], ["M9", 346.08, 288.0],
  ["M9", 386.08, 272.0], ["M9", 386.08, 276.0], ["M9", 386.08, 280.0], ["M9", 386.08, 284.0], ["M9", 386.08, 288.0],
  ["M9", 26.08, 312.0], ["M9", 26.08, 316.0], ["M9", 26.08, 320.0], ["M9", 26.08, 324.0], ["M9", 26.08, 328.0],
  ["M9", 66.08, 312.0], ["M9", 66.08, 316.0], ["M9", 66.08, 320.0], ["M9", 66.08, 324.0], ["M9", 66.08, 328.0],
  ["M9", 106.08, 312.0], ["M9", 106.08, 316.0], ["M9", 106.08, 320.0], ["M9", 106.08, 324.0], ["M9", 106.08, 328.0],
  ["M9", 146.08, 312.0], ["M9", 146.08, 316.0], ["M9", 146.08, 320.0], ["M9", 146.08, 324.0], ["M9", 146.08, 328.0],
  ["M9", 186.08, 312.0], ["M9", 186.08, 316.0], ["M9", 186.08, 320.0], ["M9", 186.08, 324.0], ["M9", 186.08, 328.0],
  ["M9", 226.08, 312.0], ["M9", 226.08, 316.0], ["M9", 226.08, 320.0], ["M9", 226.08, 324.0], ["M9", 226.08, 328.0],
  ["M9", 266.08, 312.0], ["M9", 266.08, 316.0], ["M9", 266.08, 320.0], ["M9", 266.08, 324.0], ["M9", 266.08, 328.0],
  ["M9", 306.08, 312.0], ["M9", 306.08, 316.0], ["M9", 306.08, 320.0], ["M9", 306.08, 324.0], ["M9", 306.08, 328.0],
  ["M9", 346.08, 312.0], ["M9", 346.08, 316.0], ["M9", 346.08, 320.0], ["M9", 346.08, 324.0], ["M9", 346.08, 328.0],
  ["M9", 386.08, 312.0], ["M9", 386.08, 316.0], ["M9", 386.08, 320.0], ["M9", 386.08, 324.0], ["M9", 386.08, 328.0],
  ["M9", 26.08, 352.0], ["M9", 26.08, 356.0], ["M9", 26.08, 360.0], ["M9", 26.08, 364.0], ["M9", 26.08, 368.0],
  ["M9", 66.08, 352.0], ["M9", 66.08, 356.0], ["M9", 66.08, 360.0], ["M9", 66.08, 364.0], ["M9", 66.08, 368.0],
  ["M9", 106.08, 352.0], ["M9", 106.08, 356.0], ["M9", 106.08, 360.0], ["M9", 106.08, 364.0], ["M9", 106.08, 368.0],
  ["M9", 146.08, 352.0], ["M9", 146.08, 356.0], ["M9", 146.08, 360.0], ["M9", 146.08, 364.0], ["M9", 146.08, 368.0],
  ["M9", 186.08, 352.0], ["M9", 186.08, 356.0], ["M9", 186.08, 360.0], ["M9", 186.08, 364.0], ["M9", 186.08, 368.0],
  ["M9", 226.08, 352.0], ["M9", 226.08, 356.0], ["M9", 226.08, 360.0], ["M9", 226.08, 364.0], ["M9", 226.08, 368.0],
  ["M9", 266.08, 352.0], ["M9", 266.08, 356.0], ["M9", 266.08, 360.0], ["M9", 266.08, 364.0], ["M9", 266.08, 368.0],
  ["M9", 306.08, 352.0], ["M9", 306.08, 356.0], ["M9", 306.08, 360.0], ["M9", 306.08, 364.0], ["M9", 306.08, 368.0],
  ["M9", 346.08, 352.0], ["M9", 346.08, 356.0], ["M9", 346.08, 360.0], ["M9", 346.08, 364.0], ["M9", 346.08, 368.0],
  ["M9", 386.08, 352.0], ["M9", 386.08, 356.0], ["M9", 386.08, 360.0], ["M9", 386.08, 364.0], ["M9", 386.08, 368.0],
  ["M9", 26.08, 392.0], ["M9", 26.08, 396.0], ["M9", 26.08, 400.0], ["M9", 26.08, 404.0], ["M9", 26.08, 408.0],
  ["M9", 66.08, 392.0], ["M9", 66.08, 396.0], ["M9", 66.08, 400.0], ["M9", 66.08, 404.0], ["M9", 66.08, 408.0],
  ["M9", 106.08, 392.0], ["M9", 106.08, 396.0], ["M9", 106.08, 400.0], ["M9", 106.08, 404.0], ["M9", 106.08, 408.0],
  ["M9", 146.08, 392.0], ["M9", 146.08, 396.0], ["M9", 146.08, 400.0], ["M9", 146.08, 404.0], ["M9", 146.08, 408.0],
  ["M9", 186.08, 392.0], ["M9", 186.08, 396.0], ["M9", 186.08, 400.0], ["M9", 186.08, 404.0], ["M9", 186.08, 408.0],
  ["M9", 226.08, 392.0], ["M9", 226.08, 396.0], ["M9", 226.08, 400.0], ["M9", 226.08, 404.0], ["M9", 226.08, 408.0],
  ["M9", 266.08, 392.0], ["M9", 266.08, 396.0], ["M9", 266.08, 400.0], ["M9", 266.08, 404.0], ["M9", 266.08, 408.0],
  ["M9", 306.08, 392.0], ["M9", 306.08, 396.0], ["M9", 306.08, 400.0], ["M9", 306.08, 404.0], ["M9", 306.08, 408.0],
  ["M9", 346.08, 392.0], ["M9", 346.08, 396.0], ["M9", 346.08, 400.0], ["M9", 346.08, 404.0], ["M9", 346.08, 408.0],
  ["M9", 386.08, 392.0], ["M9", 386.08, 396.0], ["M9", 386.08, 400.0], ["M9", 386.08, 404.0], ["M9", 386.08, 408.0],
  ["M9", 26.08, 432.0], ["M9", 26.08, 436.0], ["M9", 26.08, 440.0], ["M9", 26.08, 444.0], ["M9", 26.08, 448.0],
  ["M9", 66.08, 432.0], ["M9", 66.08, 436.0], ["M9", 66.08, 440.0], ["M9", 66.08, 444.0], ["M9", 66.08, 448.0],
  ["M9", 106.08, 432.0], ["M9", 106.08, 436.0], ["M9", 106.08, 440.0], ["M9", 106.08, 444.0], ["M9", 106.08, 448.0],
  ["M9", 146.08, 432.0], ["M9", 146.08, 436.0], ["M9", 146.08, 440.0], ["M9", 146.08, 444.0], ["M9", 146.08, 448.0],
  ["M9", 186.08, 432.0], ["M9", 186.08, 436.0], ["M9", 186.08, 440.0], ["M9", 186.08, 444.0], ["M9", 186.08, 448.0],
  ["M9", 226.08, 432.0], ["M9", 226.08, 436.0], ["M9", 226.08, 440.0], ["M9", 226.08, 444.0], ["M9", 226.08, 448.0],
  ["M9", 266.08, 432.0], ["M9", 266.08, 436.0], ["M9", 266.08, 440.0], ["M9", 266.08, 444.0], ["M9", 266.08, 448.0],
  ["M9", 306.08, 432.0], ["M9", 306.08, 436.0], ["M9", 306.08, 440.0], ["M9", 306.08, 444.0], ["M9", 306.08, 448.0],
  ["M9", 346.08, 432.0], ["M9", 346.08, 436.0], ["M9", 346.08, 440.0], ["M9", 346.08, 444.0], ["M9", 346.08, 448.0],
  ["M9", 386.08, 432.0], ["M9", 386.08, 436.0], ["M9", 386.08, 440.0], ["M9", 386.08, 444.0], ["M9", 386.08, 448.0],
  ["M9", 26.08, 472.0], ["M9", 26.08, 476.0], ["M9", 26.08, 480.0], ["M9", 26.08, 484.0], ["M9", 26.08, 488.0],
  ["M9", 66.08, 472.0], ["M9", 66.08, 476.0], ["M9", 66.08, 480.0], ["M9", 66.08, 484.0], ["M9", 66.08, 488.0],
  ["M9", 106.08, 472.0], ["M9", 106.08, 476.0], ["M9", 106.08, 480.0], ["M9", 106.08, 484.0], ["M9", 106.08, 488.0],
  ["M9", 146.08, 472.0], ["M9", 146.08, 476.0], ["M9", 146.08, 480.0], ["M9", 146.08, 484.0], ["M9", 146.08, 488.0],
  ["M9", 186.08, 472.0], ["M9", 186.08, 476.0], ["M9", 186.08, 480.0], ["M9", 186.08, 484.0], ["M9", 186.08, 488.0],
  ["M9", 226.08, 472.0], ["M9", 226.08, 476.0], ["M9", 226.08, 480.0], ["M9", 226.08, 484.0], ["M9", 226.08, 488.0],
  ["M9", 266.08, 472.0], ["M9", 266.08, 476.0], ["M9", 266.08, 480.0], ["M9", 266.08, 484.0], ["M9", 266.08, 488.0],
  ["M9", 306.08, 472.0], ["M9", 306.08, 476.0], ["M9", 306.08, 480.0], ["M9", 306.08, 484.0], ["M9", 306.08, 488.0],
  ["M9", 346.08, 472.0], ["M9", 346.08, 476.0], ["M9", 346.08, 480.0], ["M9", 346.08, 484.0], ["M9", 346.08, 488.0],
  ["M9", 386.08, 472.0], ["M9", 386.08, 476.0], ["M9", 386.08, 480.0], ["M9", 386.08, 484.0], ["M9", 386.08, 488.0],
  ["M9", 26.08, 512.0], ["M9", 26.08, 516.0], ["M9", 26.08, 520.0], ["M9", 26.08, 524.0], ["M9", 26.08, 528.0],
  ["M9", 66.08, 512.0], ["M9", 66.08, 516.0], ["M9", 66.08, 520.0], ["M9", 66.08, 524.0], ["M9", 66.08, 528.0],
  ["M9", 106.08, 512.0], ["M9", 106.08, 516.0], ["M9", 106.08, 520.0], ["M9", 106.08, 524.0], ["M9", 106.08, 528.0],
  ["M9", 146.08, 512.0], ["M9", 146.08, 516.0], ["M9", 146.08, 520.0], ["M9", 146.08, 524.0], ["M9", 146.08, 528.0],
  ["M9", 186.08, 512.0], ["M9", 186.08, 516.0], ["M9", 186.08, 520.0], ["M9", 186.08, 524.0], ["M9", 186.08, 528.0],
  ["M9", 226.08, 512.0], ["M9", 226.08, 516.0], ["M9", 226.08, 520.0], ["M9", 226.08, 524.0], ["M9", 226.08, 528.0],
  ["M9", 266.08, 512.0], ["M9", 266.08, 516.0], ["M9", 266.08, 520.0], ["M9", 266.08, 524.0], ["M9", 266.08, 528.0],
  ["M9", 306.08, 512.0], ["M9", 306.08, 516.0], ["M9", 306.08, 520.0], ["M9", 306.08, 524.0], ["M9", 306.08, 528.0],
  ["M9", 346.08, 512.0], ["M9", 346.08, 516.0], ["M9", 346.08, 520.0], ["M9", 346.08, 524.0], ["M9", 346.08, 528.0],
  ["M9", 386.08, 512.0], ["M9", 386.08, 516.0], ["M9", 386.08, 520.0], ["M9", 386.08, 524.0], ["M9", 386.08, 528.0],
  ["M9", 26.08, 552.0], ["M9", 26.08, 556.0], ["M9", 26.08, 560.0], ["M9", 26.08, 564.0], ["M9", 26.08, 568.0],
  ["M9", 66.08, 552.0], ["M9", 66.08, 556.0], ["M9", 66.08, 560.0], ["M9", 66.08, 564.0], ["M9", 66.08, 568.0],
  ["M9", 106.08, 552.0], ["M9", 106.08, 556.0], ["M9", 106.08, 560.0], ["M9", 106.08, 564.0], ["M9", 106.08, 568.0],
  ["M9", 146.08, 552.0], ["M9", 146.08, 556.0], ["M9", 146.08, 560.0], ["M9", 146.08, 564.0], ["M9", 146.08, 568.0],
  ["M9", 186.08, 552.0], ["M9", 186.08, 556.0], ["M9", 186.08, 560.0], ["M9", 186.08, 564.0], ["M9", 186.08, 568.0],
  ["M9", 226.08, 552.0], ["M9", 226.08, 556.0], ["M9", 226.08, 560.0], ["M9", 226.08, 564.0], ["M9", 226.08, 568.0],
  ["M9", 266.08, 552.0], ["M9", 266.08, 556.0], ["M9", 266.08, 560.0], ["M9", 266.08, 564.0], ["M9", 266.08, 568.0],
  ["M9", 306.08, 552.0], ["M9", 306.08, 556.0], ["M9", 306.08, 560.0], ["M9", 306.08, 564.0], ["M9", 306.08, 568.0],
  ["M9", 346.08, 552.0], ["M9", 346.08, 556.0], ["M9", 346.08, 560.0], ["M9", 346.08, 564.0], ["M9", 346.08, 568.0],
  ["M9", 386.08, 552.0], ["M9", 386.08, 556.0], ["M9", 386.08, 560.0], ["M9", 386.08, 564.0], ["M9", 386.08, 568.0],
]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "cap*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.8]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "rst_n clears the top's clk-domain reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "ring_rst_n clears the top's ring-domain reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring_head.u_bridge.u_ring_sync.stage1"]
reason = "the ring head reads the clk domain's reset through a two-stage synchronizer, so that a ring access to a register in reset ends with an error status"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.u_bridge.request", "u_ring_head.u_bridge.acknowledge"]
reason = "the register handshake between ring_clk and clk: request and acknowledge are levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_bridge.hold_addr", "u_ring_head.u_bridge.hold_write", "u_ring_head.u_bridge.hold_wdata"]
reason = "ring request fields, loaded only while request is low and read in the clk domain only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_bridge.ack_rdata", "u_ring_head.u_bridge.ack_status"]
reason = "register response, loaded only while acknowledge is low and taken in the ring domain only once the synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice_*.rst_n", "u_slice_*.ring_rst_n"]
reason = "each slice releases its resets through its own two-stage synchronizers behind these pins, which the slice's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
reason = "scan data, taken only in the shift mode; the functional mode holds scan_en low"

[[crossing]]
scheme = "static"
from = ["u_slice_*.rec_data[119]", "u_slice_*.rec_data[120]", "u_slice_*.rec_data[121]", "u_slice_*.rec_data[122]", "u_slice_*.rec_data[123]", "u_slice_*.rec_data[124]", "u_slice_*.rec_data[125]", "u_slice_*.rec_data[126]", "u_slice_*.rec_data[127]"]
reason = "record bits 127:119 are zero in the record format, tied inside the slice, so their timing view has no arc"

[[allow]]
what = "constant_output"
names = ["rec_tkeep[0]", "rec_tkeep[1]", "rec_tkeep[2]", "rec_tkeep[3]", "rec_tkeep[4]", "rec_tkeep[5]", "rec_tkeep[6]", "rec_tkeep[7]", "rec_tkeep[8]", "rec_tkeep[9]", "rec_tkeep[10]", "rec_tkeep[11]", "rec_tkeep[12]", "rec_tkeep[13]", "rec_tkeep[14]", "rec_tkeep[15]"]
reason = "the low 16-byte half of every stream beat always holds a record, so its keep bits are tied high"

[[allow]]
what = "unread_input"
names = ["cap0_frame[465]", "cap0_frame[466]", "cap0_frame[467]", "cap0_frame[468]", "cap0_frame[469]", "cap0_frame[470]", "cap0_frame[471]", "cap0_frame[472]", "cap0_frame[473]", "cap0_frame[474]", "cap0_frame[475]", "cap0_frame[476]", "cap0_frame[477]", "cap0_frame[478]", "cap0_frame[479]", "cap0_frame[480]", "cap0_frame[481]", "cap0_frame[482]", "cap0_frame[483]", "cap0_frame[484]", "cap0_frame[485]", "cap0_frame[486]", "cap0_frame[487]", "cap0_frame[488]", "cap0_frame[489]", "cap0_frame[490]", "cap0_frame[491]", "cap0_frame[492]", "cap0_frame[493]", "cap0_frame[494]", "cap0_frame[495]", "cap0_frame[496]", "cap0_frame[497]", "cap0_frame[498]", "cap0_frame[499]", "cap0_frame[500]", "cap0_frame[501]", "cap0_frame[502]", "cap0_frame[503]", "cap0_frame[504]", "cap0_frame[505]", "cap0_frame[506]", "cap0_frame[507]", "cap0_frame[508]", "cap0_frame[509]", "cap0_frame[510]", "cap0_frame[511]", "cap1_frame[465]", "cap1_frame[466]", "cap1_frame[467]", "cap1_frame[468]", "cap1_frame[469]", "cap1_frame[470]", "cap1_frame[471]", "cap1_frame[472]", "cap1_frame[473]", "cap1_frame[474]", "cap1_frame[475]", "cap1_frame[476]", "cap1_frame[477]", "cap1_frame[478]", "cap1_frame[479]", "cap1_frame[480]", "cap1_frame[481]", "cap1_frame[482]", "cap1_frame[483]", "cap1_frame[484]", "cap1_frame[485]", "cap1_frame[486]", "cap1_frame[487]", "cap1_frame[488]", "cap1_frame[489]", "cap1_frame[490]", "cap1_frame[491]", "cap1_frame[492]", "cap1_frame[493]", "cap1_frame[494]", "cap1_frame[495]", "cap1_frame[496]", "cap1_frame[497]", "cap1_frame[498]", "cap1_frame[499]", "cap1_frame[500]", "cap1_frame[501]", "cap1_frame[502]", "cap1_frame[503]", "cap1_frame[504]", "cap1_frame[505]", "cap1_frame[506]", "cap1_frame[507]", "cap1_frame[508]", "cap1_frame[509]", "cap1_frame[510]", "cap1_frame[511]"]
reason = "frame bits 465 to 511 are reserved and zero in the frame format, and the capture registers do not store them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for their scan twins and stitched into chains after the floorplan, so the synthesized netlist has no scan; scan_in and scan_out stand in the RTL, with scan_out tied low there"

[[mode]]
name = "func"
sdc = ["constraints/tbm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbm_top_shift.sdc"]

[[macro]]
name = "tbm_slice"
lef = "build/tbm_slice/final/tbm_slice.lef"
gds = "build/tbm_slice/final/tbm_slice.gds"
lib = { slow = "build/tbm_slice/final/tbm_slice_ss.lib", typical = "build/tbm_slice/final/tbm_slice_tt.lib", fast = "build/tbm_slice/final/tbm_slice_ff.lib" }
model = ["rtl/slice/tbm_slice.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
