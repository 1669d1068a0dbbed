# Feed points for the IR check: M9 straps under each core bump of the top.
# Written by flow/cqe/feed_points.tcl (make top-feeds) from the bump map and the grid.
[power]
sources.VDD = [
  ["M9", 39.260, 20.000],
  ["M9", 39.260, 24.000],
  ["M9", 39.260, 28.000],
  ["M9", 39.260, 32.000],
  ["M9", 29.260, 20.000],
  ["M9", 29.260, 24.000],
  ["M9", 29.260, 28.000],
  ["M9", 29.260, 32.000],
  ["M9", 139.260, 20.000],
  ["M9", 139.260, 24.000],
  ["M9", 139.260, 28.000],
  ["M9", 139.260, 32.000],
  ["M9", 129.260, 20.000],
  ["M9", 129.260, 24.000],
  ["M9", 129.260, 28.000],
  ["M9", 129.260, 32.000],
  ["M9", 239.260, 20.000],
  ["M9", 239.260, 24.000],
  ["M9", 239.260, 28.000],
  ["M9", 239.260, 32.000],
  ["M9", 229.260, 20.000],
  ["M9", 229.260, 24.000],
  ["M9", 229.260, 28.000],
  ["M9", 229.260, 32.000],
  ["M9", 339.260, 20.000],
  ["M9", 339.260, 24.000],
  ["M9", 339.260, 28.000],
  ["M9", 339.260, 32.000],
  ["M9", 329.260, 20.000],
  ["M9", 329.260, 24.000],
  ["M9", 329.260, 28.000],
  ["M9", 329.260, 32.000],
  ["M9", 439.260, 20.000],
  ["M9", 439.260, 24.000],
  ["M9", 439.260, 28.000],
  ["M9", 439.260, 32.000],
  ["M9", 429.260, 20.000],
  ["M9", 429.260, 24.000],
  ["M9", 429.260, 28.000],
  ["M9", 429.260, 32.000],
  ["M9", 539.260, 20.000],
  ["M9", 539.260, 24.000],
  ["M9", 539.260, 28.000],
  ["M9", 539.260, 32.000],
  ["M9", 529.260, 20.000],
  ["M9", 529.260, 24.000],
  ["M9", 529.260, 28.000],
  ["M9", 529.260, 32.000],
  ["M9", 89.260, 70.000],
  ["M9", 89.260, 74.000],
  ["M9", 89.260, 78.000],
  ["M9", 89.260, 82.000],
  ["M9", 79.260, 70.000],
  ["M9", 79.260, 74.000],
  ["M9", 79.260, 78.000],
  ["M9", 79.260, 82.000],
  ["M9", 189.260, 70.000],
  ["M9", 189.260, 74.000],
  ["M9", 189.260, 78.000],
  ["M9", 189.260, 82.000],
  ["M9", 179.260, 70.000],
  ["M9", 179.260, 74.000],
  ["M9", 179.260, 78.000],
  ["M9", 179.260, 82.000],
  ["M9", 289.260, 70.000],
  ["M9", 289.260, 74.000],
  ["M9", 289.260, 78.000],
  ["M9", 289.260, 82.000],
  ["M9", 279.260, 70.000],
  ["M9", 279.260, 74.000],
  ["M9", 279.260, 78.000],
  ["M9", 279.260, 82.000],
  ["M9", 389.260, 70.000],
  ["M9", 389.260, 74.000],
  ["M9", 389.260, 78.000],
  ["M9", 389.260, 82.000],
  ["M9", 379.260, 70.000],
  ["M9", 379.260, 74.000],
  ["M9", 379.260, 78.000],
  ["M9", 379.260, 82.000],
  ["M9", 489.260, 70.000],
  ["M9", 489.260, 74.000],
  ["M9", 489.260, 78.000],
  ["M9", 489.260, 82.000],
  ["M9", 479.260, 70.000],
  ["M9", 479.260, 74.000],
  ["M9", 479.260, 78.000],
  ["M9", 479.260, 82.000],
  ["M9", 39.260, 120.000],
  ["M9", 39.260, 124.000],
  ["M9", 39.260, 128.000],
  ["M9", 39.260, 132.000],
  ["M9", 29.260, 120.000],
  ["M9", 29.260, 124.000],
  ["M9", 29.260, 128.000],
  ["M9", 29.260, 132.000],
  ["M9", 139.260, 120.000],
  ["M9", 139.260, 124.000],
  ["M9", 139.260, 128.000],
  ["M9", 139.260, 132.000],
  ["M9", 129.260, 120.000],
  ["M9", 129.260, 124.000],
  ["M9", 129.260, 128.000],
  ["M9", 129.260, 132.000],
  ["M9", 239.260, 120.000],
  ["M9", 239.260, 124.000],
  ["M9", 239.260, 128.000],
  ["M9", 239.260, 132.000],
  ["M9", 229.260, 120.000],
  ["M9", 229.260, 124.000],
  ["M9", 229.260, 128.000],
  ["M9", 229.260, 132.000],
  ["M9", 339.260, 120.000],
  ["M9", 339.260, 124.000],
  ["M9", 339.260, 128.000],
  ["M9", 339.260, 132.000],
  ["M9", 329.260, 120.000],
  ["M9", 329.260, 124.000],
  ["M9", 329.260, 128.000],
  ["M9", 329.260, 132.000],
  ["M9", 439.260, 120.000],
  ["M9", 439.260, 124.000],
  ["M9", 439.260, 128.000],
  ["M9", 439.260, 132.000],
  ["M9", 429.260, 120.000],
  ["M9", 429.260, 124.000],
  ["M9", 429.260, 128.000],
  ["M9", 429.260, 132.000],
  ["M9", 539.260, 120.000],
  ["M9", 539.260, 124.000],
  ["M9", 539.260, 128.000],
  ["M9", 539.260, 132.000],
  ["M9", 529.260, 120.000],
  ["M9", 529.260, 124.000],
  ["M9", 529.260, 128.000],
  ["M9", 529.260, 132.000],
  ["M9", 89.260, 170.000],
  ["M9", 89.260, 174.000],
  ["M9", 89.260, 178.000],
  ["M9", 89.260, 182.000],
  ["M9", 79.260, 170.000],
  ["M9", 79.260, 174.000],
  ["M9", 79.260, 178.000],
  ["M9", 79.260, 182.000],
  ["M9", 189.260, 170.000],
  ["M9", 189.260, 174.000],
  ["M9", 189.260, 178.000],
  ["M9", 189.260, 182.000],
  ["M9", 179.260, 170.000],
  ["M9", 179.260, 174.000],
  ["M9", 179.260, 178.000],
  ["M9", 179.260, 182.000],
  ["M9", 289.260, 170.000],
  ["M9", 289.260, 174.000],
  ["M9", 289.260, 178.000],
  ["M9", 289.260, 182.000],
  ["M9", 279.260, 170.000],
  ["M9", 279.260, 174.000],
  ["M9", 279.260, 178.000],
  ["M9", 279.260, 182.000],
  ["M9", 389.260, 170.000],
  ["M9", 389.260, 174.000],
  ["M9", 389.260, 178.000],
  ["M9", 389.260, 182.000],
  ["M9", 379.260, 170.000],
  ["M9", 379.260, 174.000],
  ["M9", 379.260, 178.000],
  ["M9", 379.260, 182.000],
  ["M9", 489.260, 170.000],
  ["M9", 489.260, 174.000],
  ["M9", 489.260, 178.000],
  ["M9", 489.260, 182.000],
  ["M9", 479.260, 170.000],
  ["M9", 479.260, 174.000],
  ["M9", 479.260, 178.000],
  ["M9", 479.260, 182.000],
  ["M9", 39.260, 220.000],
  ["M9", 39.260, 224.000],
  ["M9", 39.260, 228.000],
  ["M9", 39.260, 232.000],
  ["M9", 29.260, 220.000],
  ["M9", 29.260, 224.000],
  ["M9", 29.260, 228.000],
  ["M9", 29.260, 232.000],
  ["M9", 139.260, 220.000],
  ["M9", 139.260, 224.000],
  ["M9", 139.260, 228.000],
  ["M9", 139.260, 232.000],
  ["M9", 129.260, 220.000],
  ["M9", 129.260, 224.000],
  ["M9", 129.260, 228.000],
  ["M9", 129.260, 232.000],
  ["M9", 239.260, 220.000],
  ["M9", 239.260, 224.000],
  ["M9", 239.260, 228.000],
  ["M9", 239.260, 232.000],
  ["M9", 229.260, 220.000],
  ["M9", 229.260, 224.000],
  ["M9", 229.260, 228.000],
  ["M9", 229.260, 232.000],
  ["M9", 339.260, 220.000],
  ["M9", 339.260, 224.000],
  ["M9", 339.260, 228.000],
  ["M9", 339.260, 232.000],
  ["M9", 329.260, 220.000],
  ["M9", 329.260, 224.000],
  ["M9", 329.260, 228.000],
  ["M9", 329.260, 232.000],
  ["M9", 439.260, 220.000],
  ["M9", 439.260, 224.000],
  ["M9", 439.260, 228.000],
  ["M9", 439.260, 232.000],
  ["M9", 429.260, 220.000],
  ["M9", 429.260, 224.000],
  ["M9", 429.260, 228.000],
  ["M9", 429.260, 232.000],
  ["M9", 539.260, 220.000],
  ["M9", 539.260, 224.000],
  ["M9", 539.260, 228.000],
  ["M9", 539.260, 232.000],
  ["M9", 529.260, 220.000],
  ["M9", 529.260, 224.000],
  ["M9", 529.260, 228.000],
  ["M9", 529.260, 232.000],
  ["M9", 89.260, 270.000],
  ["M9", 89.260, 274.000],
  ["M9", 89.260, 278.000],
  ["M9", 89.260, 282.000],
  ["M9", 79.260, 270.000],
  ["M9", 79.260, 274.000],
  ["M9", 79.260, 278.000],
  ["M9", 79.260, 282.000],
  ["M9", 189.260, 270.000],
  ["M9", 189.260, 274.000],
  ["M9", 189.260, 278.000],
  ["M9", 189.260, 282.000],
  ["M9", 179.260, 270.000],
  ["M9", 179.260, 274.000],
  ["M9", 179.260, 278.000],
  ["M9", 179.260, 282.000],
  ["M9", 289.260, 270.000],
  ["M9", 289.260, 274.000],
  ["M9", 289.260, 278.000],
  ["M9", 289.260, 282.000],
  ["M9", 279.260, 270.000],
  ["M9", 279.260, 274.000],
  ["M9", 279.260, 278.000],
  ["M9", 279.260, 282.000],
  ["M9", 389.260, 270.000],
  ["M9", 389.260, 274.000],
  ["M9", 389.260, 278.000],
  ["M9", 389.260, 282.000],
  ["M9", 379.260, 270.000],
  ["M9", 379.260, 274.000],
  ["M9", 379.260, 278.000],
  ["M9", 379.260, 282.000],
  ["M9", 489.260, 270.000],
  ["M9", 489.260, 274.000],
  ["M9", 489.260, 278.000],
  ["M9", 489.260, 282.000],
  ["M9", 479.260, 270.000],
  ["M9", 479.260, 274.000],
  ["M9", 479.260, 278.000],
  ["M9", 479.260, 282.000],
  ["M9", 39.260, 320.000],
  ["M9", 39.260, 324.000],
  ["M9", 39.260, 328.000],
  ["M9", 39.260, 332.000],
  ["M9", 29.260, 320.000],
  ["M9", 29.260, 324.000],
  ["M9", 29.260, 328.000],
  ["M9", 29.260, 332.000],
  ["M9", 139.260, 320.000],
  ["M9", 139.260, 324.000],
  ["M9", 139.260, 328.000],
  ["M9", 139.260, 332.000],
  ["M9", 129.260, 320.000],
  ["M9", 129.260, 324.000],
  ["M9", 129.260, 328.000],
  ["M9", 129.260, 332.000],
  ["M9", 239.260, 320.000],
  ["M9", 239.260, 324.000],
  ["M9", 239.260, 328.000],
  ["M9", 239.260, 332.000],
  ["M9", 229.260, 320.000],
  ["M9", 229.260, 324.000],
  ["M9", 229.260, 328.000],
  ["M9", 229.260, 332.000],
  ["M9", 339.260, 320.000],
  ["M9", 339.260, 324.000],
  ["M9", 339.260, 328.000],
  ["M9", 339.260, 332.000],
  ["M9", 329.260, 320.000],
  ["M9", 329.260, 324.000],
  ["M9", 329.260, 328.000],
  ["M9", 329.260, 332.000],
  ["M9", 439.260, 320.000],
  ["M9", 439.260, 324.000],
  ["M9", 439.260, 328.000],
  ["M9", 439.260, 332.000],
  ["M9", 429.260, 320.000],
  ["M9", 429.260, 324.000],
  ["M9", 429.260, 328.000],
  ["M9", 429.260, 332.000],
  ["M9", 539.260, 320.000],
  ["M9", 539.260, 324.000],
  ["M9", 539.260, 328.000],
  ["M9", 539.260, 332.000],
  ["M9", 529.260, 320.000],
  ["M9", 529.260, 324.000],
  ["M9", 529.260, 328.000],
  ["M9", 529.260, 332.000],
]
sources.VSS = [
  ["M9", 84.260, 20.000],
  ["M9", 84.260, 24.000],
  ["M9", 84.260, 28.000],
  ["M9", 84.260, 32.000],
  ["M9", 74.260, 20.000],
  ["M9", 74.260, 24.000],
  ["M9", 74.260, 28.000],
  ["M9", 74.260, 32.000],
  ["M9", 184.260, 20.000],
  ["M9", 184.260, 24.000],
  ["M9", 184.260, 28.000],
  ["M9", 184.260, 32.000],
  ["M9", 174.260, 20.000],
  ["M9", 174.260, 24.000],
  ["M9", 174.260, 28.000],
  ["M9", 174.260, 32.000],
  ["M9", 284.260, 20.000],
  ["M9", 284.260, 24.000],
  ["M9", 284.260, 28.000],
  ["M9", 284.260, 32.000],
  ["M9", 274.260, 20.000],
  ["M9", 274.260, 24.000],
  ["M9", 274.260, 28.000],
  ["M9", 274.260, 32.000],
  ["M9", 384.260, 20.000],
  ["M9", 384.260, 24.000],
  ["M9", 384.260, 28.000],
  ["M9", 384.260, 32.000],
  ["M9", 374.260, 20.000],
  ["M9", 374.260, 24.000],
  ["M9", 374.260, 28.000],
  ["M9", 374.260, 32.000],
  ["M9", 484.260, 20.000],
  ["M9", 484.260, 24.000],
  ["M9", 484.260, 28.000],
  ["M9", 484.260, 32.000],
  ["M9", 474.260, 20.000],
  ["M9", 474.260, 24.000],
  ["M9", 474.260, 28.000],
  ["M9", 474.260, 32.000],
  ["M9", 34.260, 70.000],
  ["M9", 34.260, 74.000],
  ["M9", 34.260, 78.000],
  ["M9", 34.260, 82.000],
  ["M9", 24.260, 70.000],
  ["M9", 24.260, 74.000],
  ["M9", 24.260, 78.000],
  ["M9", 24.260, 82.000],
  ["M9", 134.260, 70.000],
  ["M9", 134.260, 74.000],
  ["M9", 134.260, 78.000],
  ["M9", 134.260, 82.000],
  ["M9", 124.260, 70.000],
  ["M9", 124.260, 74.000],
  ["M9", 124.260, 78.000],
  ["M9", 124.260, 82.000],
  ["M9", 234.260, 70.000],
  ["M9", 234.260, 74.000],
  ["M9", 234.260, 78.000],
  ["M9", 234.260, 82.000],
  ["M9", 224.260, 70.000],
  ["M9", 224.260, 74.000],
  ["M9", 224.260, 78.000],
  ["M9", 224.260, 82.000],
  ["M9", 334.260, 70.000],
  ["M9", 334.260, 74.000],
  ["M9", 334.260, 78.000],
  ["M9", 334.260, 82.000],
  ["M9", 324.260, 70.000],
  ["M9", 324.260, 74.000],
  ["M9", 324.260, 78.000],
  ["M9", 324.260, 82.000],
  ["M9", 434.260, 70.000],
  ["M9", 434.260, 74.000],
  ["M9", 434.260, 78.000],
  ["M9", 434.260, 82.000],
  ["M9", 424.260, 70.000],
  ["M9", 424.260, 74.000],
  ["M9", 424.260, 78.000],
  ["M9", 424.260, 82.000],
  ["M9", 534.260, 70.000],
  ["M9", 534.260, 74.000],
  ["M9", 534.260, 78.000],
  ["M9", 534.260, 82.000],
  ["M9", 524.260, 70.000],
  ["M9", 524.260, 74.000],
  ["M9", 524.260, 78.000],
  ["M9", 524.260, 82.000],
  ["M9", 84.260, 120.000],
  ["M9", 84.260, 124.000],
  ["M9", 84.260, 128.000],
  ["M9", 84.260, 132.000],
  ["M9", 74.260, 120.000],
  ["M9", 74.260, 124.000],
  ["M9", 74.260, 128.000],
  ["M9", 74.260, 132.000],
  ["M9", 184.260, 120.000],
  ["M9", 184.260, 124.000],
  ["M9", 184.260, 128.000],
  ["M9", 184.260, 132.000],
  ["M9", 174.260, 120.000],
  ["M9", 174.260, 124.000],
  ["M9", 174.260, 128.000],
  ["M9", 174.260, 132.000],
  ["M9", 284.260, 120.000],
  ["M9", 284.260, 124.000],
  ["M9", 284.260, 128.000],
  ["M9", 284.260, 132.000],
  ["M9", 274.260, 120.000],
  ["M9", 274.260, 124.000],
  ["M9", 274.260, 128.000],
  ["M9", 274.260, 132.000],
  ["M9", 384.260, 120.000],
  ["M9", 384.260, 124.000],
  ["M9", 384.260, 128.000],
  ["M9", 384.260, 132.000],
  ["M9", 374.260, 120.000],
  ["M9", 374.260, 124.000],
  ["M9", 374.260, 128.000],
  ["M9", 374.260, 132.000],
  ["M9", 484.260, 120.000],
  ["M9", 484.260, 124.000],
  ["M9", 484.260, 128.000],
  ["M9", 484.260, 132.000],
  ["M9", 474.260, 120.000],
  ["M9", 474.260, 124.000],
  ["M9", 474.260, 128.000],
  ["M9", 474.260, 132.000],
  ["M9", 34.260, 170.000],
  ["M9", 34.260, 174.000],
  ["M9", 34.260, 178.000],
  ["M9", 34.260, 182.000],
  ["M9", 24.260, 170.000],
  ["M9", 24.260, 174.000],
  ["M9", 24.260, 178.000],
  ["M9", 24.260, 182.000],
  ["M9", 134.260, 170.000],
  ["M9", 134.260, 174.000],
  ["M9", 134.260, 178.000],
  ["M9", 134.260, 182.000],
  ["M9", 124.260, 170.000],
  ["M9", 124.260, 174.000],
  ["M9", 124.260, 178.000],
  ["M9", 124.260, 182.000],
  ["M9", 234.260, 170.000],
  ["M9", 234.260, 174.000],
  ["M9", 234.260, 178.000],
  ["M9", 234.260, 182.000],
  ["M9", 224.260, 170.000],
  ["M9", 224.260, 174.000],
  ["M9", 224.260, 178.000],
  ["M9", 224.260, 182.000],
  ["M9", 334.260, 170.000],
  ["M9", 334.260, 174.000],
  ["M9", 334.260, 178.000],
  ["M9", 334.260, 182.000],
  ["M9", 324.260, 170.000],
  ["M9", 324.260, 174.000],
  ["M9", 324.260, 178.000],
  ["M9", 324.260, 182.000],
  ["M9", 434.260, 170.000],
  ["M9", 434.260, 174.000],
  ["M9", 434.260, 178.000],
  ["M9", 434.260, 182.000],
  ["M9", 424.260, 170.000],
  ["M9", 424.260, 174.000],
  ["M9", 424.260, 178.000],
  ["M9", 424.260, 182.000],
  ["M9", 534.260, 170.000],
  ["M9", 534.260, 174.000],
  ["M9", 534.260, 178.000],
  ["M9", 534.260, 182.000],
  ["M9", 524.260, 170.000],
  ["M9", 524.260, 174.000],
  ["M9", 524.260, 178.000],
  ["M9", 524.260, 182.000],
  ["M9", 84.260, 220.000],
  ["M9", 84.260, 224.000],
  ["M9", 84.260, 228.000],
  ["M9", 84.260, 232.000],
  ["M9", 74.260, 220.000],
  ["M9", 74.260, 224.000],
  ["M9", 74.260, 228.000],
  ["M9", 74.260, 232.000],
  ["M9", 184.260, 220.000],
  ["M9", 184.260, 224.000],
  ["M9", 184.260, 228.000],
  ["M9", 184.260, 232.000],
  ["M9", 174.260, 220.000],
  ["M9", 174.260, 224.000],
  ["M9", 174.260, 228.000],
  ["M9", 174.260, 232.000],
  ["M9", 284.260, 220.000],
  ["M9", 284.260, 224.000],
  ["M9", 284.260, 228.000],
  ["M9", 284.260, 232.000],
  ["M9", 274.260, 220.000],
  ["M9", 274.260, 224.000],
  ["M9", 274.260, 228.000],
  ["M9", 274.260, 232.000],
  ["M9", 384.260, 220.000],
  ["M9", 384.260, 224.000],
  ["M9", 384.260, 228.000],
  ["M9", 384.260, 232.000],
  ["M9", 374.260, 220.000],
  ["M9", 374.260, 224.000],
  ["M9", 374.260, 228.000],
  ["M9", 374.260, 232.000],
  ["M9", 484.260, 220.000],
  ["M9", 484.260, 224.000],
  ["M9", 484.260, 228.000],
  ["M9", 484.260, 232.000],
  ["M9", 474.260, 220.000],
  ["M9", 474.260, 224.000],
  ["M9", 474.260, 228.000],
  ["M9", 474.260, 232.000],
  ["M9", 34.260, 270.000],
  ["M9", 34.260, 274.000],
  ["M9", 34.260, 278.000],
  ["M9", 34.260, 282.000],
  ["M9", 24.260, 270.000],
  ["M9", 24.260, 274.000],
  ["M9", 24.260, 278.000],
  ["M9", 24.260, 282.000],
  ["M9", 134.260, 270.000],
  ["M9", 134.260, 274.000],
  ["M9", 134.260, 278.000],
  ["M9", 134.260, 282.000],
  ["M9", 124.260, 270.000],
  ["M9", 124.260, 274.000],
  ["M9", 124.260, 278.000],
  ["M9", 124.260, 282.000],
  ["M9", 234.260, 270.000],
  ["M9", 234.260, 274.000],
  ["M9", 234.260, 278.000],
  ["M9", 234.260, 282.000],
  ["M9", 224.260, 270.000],
  ["M9", 224.260, 274.000],
  ["M9", 224.260, 278.000],
  ["M9", 224.260, 282.000],
  ["M9", 334.260, 270.000],
  ["M9", 334.260, 274.000],
  ["M9", 334.260, 278.000],
  ["M9", 334.260, 282.000],
  ["M9", 324.260, 270.000],
  ["M9", 324.260, 274.000],
  ["M9", 324.260, 278.000],
  ["M9", 324.260, 282.000],
  ["M9", 434.260, 270.000],
  ["M9", 434.260, 274.000],
  ["M9", 434.260, 278.000],
  ["M9", 434.260, 282.000],
  ["M9", 424.260, 270.000],
  ["M9", 424.260, 274.000],
  ["M9", 424.260, 278.000],
  ["M9", 424.260, 282.000],
  ["M9", 534.260, 270.000],
  ["M9", 534.260, 274.000],
  ["M9", 534.260, 278.000],
  ["M9", 534.260, 282.000],
  ["M9", 524.260, 270.000],
  ["M9", 524.260, 274.000],
  ["M9", 524.260, 278.000],
  ["M9", 524.260, 282.000],
  ["M9", 84.260, 320.000],
  ["M9", 84.260, 324.000],
  ["M9", 84.260, 328.000],
  ["M9", 84.260, 332.000],
  ["M9", 74.260, 320.000],
  ["M9", 74.260, 324.000],
  ["M9", 74.260, 328.000],
  ["M9", 74.260, 332.000],
  ["M9", 284.260, 320.000],
  ["M9", 284.260, 324.000],
  ["M9", 284.260, 328.000],
  ["M9", 284.260, 332.000],
  ["M9", 274.260, 320.000],
  ["M9", 274.260, 324.000],
  ["M9", 274.260, 328.000],
  ["M9", 274.260, 332.000],
  ["M9", 384.260, 320.000],
  ["M9", 384.260, 324.000],
  ["M9", 384.260, 328.000],
  ["M9", 384.260, 332.000],
  ["M9", 374.260, 320.000],
  ["M9", 374.260, 324.000],
  ["M9", 374.260, 328.000],
  ["M9", 374.260, 332.000],
  ["M9", 484.260, 320.000],
  ["M9", 484.260, 324.000],
  ["M9", 484.260, 328.000],
  ["M9", 484.260, 332.000],
  ["M9", 474.260, 320.000],
  ["M9", 474.260, 324.000],
  ["M9", 474.260, 328.000],
  ["M9", 474.260, 332.000],
]
