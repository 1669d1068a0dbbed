# Feed points for the IR check: M9 straps under each core bump of the top.
# Written by flow/cqe/feed_points.tcl (make top-feeds) from the bump map and the grid.
[power]
sources.VDD = [
  ["M9", 26.140, 17.760],
  ["M9", 26.140, 21.760],
  ["M9", 26.140, 25.760],
  ["M9", 26.140, 29.760],
  ["M9", 16.140, 17.760],
  ["M9", 16.140, 21.760],
  ["M9", 16.140, 25.760],
  ["M9", 16.140, 29.760],
  ["M9", 126.140, 17.760],
  ["M9", 126.140, 21.760],
  ["M9", 126.140, 25.760],
  ["M9", 126.140, 29.760],
  ["M9", 116.140, 17.760],
  ["M9", 116.140, 21.760],
  ["M9", 116.140, 25.760],
  ["M9", 116.140, 29.760],
  ["M9", 226.140, 17.760],
  ["M9", 226.140, 21.760],
  ["M9", 226.140, 25.760],
  ["M9", 226.140, 29.760],
  ["M9", 216.140, 17.760],
  ["M9", 216.140, 21.760],
  ["M9", 216.140, 25.760],
  ["M9", 216.140, 29.760],
  ["M9", 326.140, 17.760],
  ["M9", 326.140, 21.760],
  ["M9", 326.140, 25.760],
  ["M9", 326.140, 29.760],
  ["M9", 316.140, 17.760],
  ["M9", 316.140, 21.760],
  ["M9", 316.140, 25.760],
  ["M9", 316.140, 29.760],
  ["M9", 426.140, 17.760],
  ["M9", 426.140, 21.760],
  ["M9", 426.140, 25.760],
  ["M9", 426.140, 29.760],
  ["M9", 416.140, 17.760],
  ["M9", 416.140, 21.760],
  ["M9", 416.140, 25.760],
  ["M9", 416.140, 29.760],
  ["M9", 526.140, 17.760],
  ["M9", 526.140, 21.760],
  ["M9", 526.140, 25.760],
  ["M9", 526.140, 29.760],
  ["M9", 516.140, 17.760],
  ["M9", 516.140, 21.760],
  ["M9", 516.140, 25.760],
  ["M9", 516.140, 29.760],
  ["M9", 626.140, 17.760],
  ["M9", 626.140, 21.760],
  ["M9", 626.140, 25.760],
  ["M9", 626.140, 29.760],
  ["M9", 616.140, 17.760],
  ["M9", 616.140, 21.760],
  ["M9", 616.140, 25.760],
  ["M9", 616.140, 29.760],
  ["M9", 76.140, 67.760],
  ["M9", 76.140, 71.760],
  ["M9", 76.140, 75.760],
  ["M9", 76.140, 79.760],
  ["M9", 66.140, 67.760],
  ["M9", 66.140, 71.760],
  ["M9", 66.140, 75.760],
  ["M9", 66.140, 79.760],
  ["M9", 176.140, 67.760],
  ["M9", 176.140, 71.760],
  ["M9", 176.140, 75.760],
  ["M9", 176.140, 79.760],
  ["M9", 166.140, 67.760],
  ["M9", 166.140, 71.760],
  ["M9", 166.140, 75.760],
  ["M9", 166.140, 79.760],
  ["M9", 276.140, 67.760],
  ["M9", 276.140, 71.760],
  ["M9", 276.140, 75.760],
  ["M9", 276.140, 79.760],
  ["M9", 266.140, 67.760],
  ["M9", 266.140, 71.760],
  ["M9", 266.140, 75.760],
  ["M9", 266.140, 79.760],
  ["M9", 376.140, 67.760],
  ["M9", 376.140, 71.760],
  ["M9", 376.140, 75.760],
  ["M9", 376.140, 79.760],
  ["M9", 366.140, 67.760],
  ["M9", 366.140, 71.760],
  ["M9", 366.140, 75.760],
  ["M9", 366.140, 79.760],
  ["M9", 476.140, 67.760],
  ["M9", 476.140, 71.760],
  ["M9", 476.140, 75.760],
  ["M9", 476.140, 79.760],
  ["M9", 466.140, 67.760],
  ["M9", 466.140, 71.760],
  ["M9", 466.140, 75.760],
  ["M9", 466.140, 79.760],
  ["M9", 576.140, 67.760],
  ["M9", 576.140, 71.760],
  ["M9", 576.140, 75.760],
  ["M9", 576.140, 79.760],
  ["M9", 566.140, 67.760],
  ["M9", 566.140, 71.760],
  ["M9", 566.140, 75.760],
  ["M9", 566.140, 79.760],
  ["M9", 26.140, 117.760],
  ["M9", 26.140, 121.760],
  ["M9", 26.140, 125.760],
  ["M9", 26.140, 129.760],
  ["M9", 16.140, 117.760],
  ["M9", 16.140, 121.760],
  ["M9", 16.140, 125.760],
  ["M9", 16.140, 129.760],
  ["M9", 126.140, 117.760],
  ["M9", 126.140, 121.760],
  ["M9", 126.140, 125.760],
  ["M9", 126.140, 129.760],
  ["M9", 116.140, 117.760],
  ["M9", 116.140, 121.760],
  ["M9", 116.140, 125.760],
  ["M9", 116.140, 129.760],
  ["M9", 226.140, 117.760],
  ["M9", 226.140, 121.760],
  ["M9", 226.140, 125.760],
  ["M9", 226.140, 129.760],
  ["M9", 216.140, 117.760],
  ["M9", 216.140, 121.760],
  ["M9", 216.140, 125.760],
  ["M9", 216.140, 129.760],
  ["M9", 326.140, 117.760],
  ["M9", 326.140, 121.760],
  ["M9", 326.140, 125.760],
  ["M9", 326.140, 129.760],
  ["M9", 316.140, 117.760],
  ["M9", 316.140, 121.760],
  ["M9", 316.140, 125.760],
  ["M9", 316.140, 129.760],
  ["M9", 426.140, 117.760],
  ["M9", 426.140, 121.760],
  ["M9", 426.140, 125.760],
  ["M9", 426.140, 129.760],
  ["M9", 416.140, 117.760],
  ["M9", 416.140, 121.760],
  ["M9", 416.140, 125.760],
  ["M9", 416.140, 129.760],
  ["M9", 526.140, 117.760],
  ["M9", 526.140, 121.760],
  ["M9", 526.140, 125.760],
  ["M9", 526.140, 129.760],
  ["M9", 516.140, 117.760],
  ["M9", 516.140, 121.760],
  ["M9", 516.140, 125.760],
  ["M9", 516.140, 129.760],
  ["M9", 626.140, 117.760],
  ["M9", 626.140, 121.760],
  ["M9", 626.140, 125.760],
  ["M9", 626.140, 129.760],
  ["M9", 616.140, 117.760],
  ["M9", 616.140, 121.760],
  ["M9", 616.140, 125.760],
  ["M9", 616.140, 129.760],
  ["M9", 76.140, 167.760],
  ["M9", 76.140, 171.760],
  ["M9", 76.140, 175.760],
  ["M9", 76.140, 179.760],
  ["M9", 66.140, 167.760],
  ["M9", 66.140, 171.760],
  ["M9", 66.140, 175.760],
  ["M9", 66.140, 179.760],
  ["M9", 176.140, 167.760],
  ["M9", 176.140, 171.760],
  ["M9", 176.140, 175.760],
  ["M9", 176.140, 179.760],
  ["M9", 166.140, 167.760],
  ["M9", 166.140, 171.760],
  ["M9", 166.140, 175.760],
  ["M9", 166.140, 179.760],
  ["M9", 276.140, 167.760],
  ["M9", 276.140, 171.760],
  ["M9", 276.140, 175.760],
  ["M9", 276.140, 179.760],
  ["M9", 266.140, 167.760],
  ["M9", 266.140, 171.760],
  ["M9", 266.140, 175.760],
  ["M9", 266.140, 179.760],
  ["M9", 376.140, 167.760],
  ["M9", 376.140, 171.760],
  ["M9", 376.140, 175.760],
  ["M9", 376.140, 179.760],
  ["M9", 366.140, 167.760],
  ["M9", 366.140, 171.760],
  ["M9", 366.140, 175.760],
  ["M9", 366.140, 179.760],
  ["M9", 476.140, 167.760],
  ["M9", 476.140, 171.760],
  ["M9", 476.140, 175.760],
  ["M9", 476.140, 179.760],
  ["M9", 466.140, 167.760],
  ["M9", 466.140, 171.760],
  ["M9", 466.140, 175.760],
  ["M9", 466.140, 179.760],
  ["M9", 576.140, 167.760],
  ["M9", 576.140, 171.760],
  ["M9", 576.140, 175.760],
  ["M9", 576.140, 179.760],
  ["M9", 566.140, 167.760],
  ["M9", 566.140, 171.760],
  ["M9", 566.140, 175.760],
  ["M9", 566.140, 179.760],
  ["M9", 26.140, 217.760],
  ["M9", 26.140, 221.760],
  ["M9", 26.140, 225.760],
  ["M9", 26.140, 229.760],
  ["M9", 16.140, 217.760],
  ["M9", 16.140, 221.760],
  ["M9", 16.140, 225.760],
  ["M9", 16.140, 229.760],
  ["M9", 126.140, 217.760],
  ["M9", 126.140, 221.760],
  ["M9", 126.140, 225.760],
  ["M9", 126.140, 229.760],
  ["M9", 116.140, 217.760],
  ["M9", 116.140, 221.760],
  ["M9", 116.140, 225.760],
  ["M9", 116.140, 229.760],
  ["M9", 226.140, 217.760],
  ["M9", 226.140, 221.760],
  ["M9", 226.140, 225.760],
  ["M9", 226.140, 229.760],
  ["M9", 216.140, 217.760],
  ["M9", 216.140, 221.760],
  ["M9", 216.140, 225.760],
  ["M9", 216.140, 229.760],
  ["M9", 326.140, 217.760],
  ["M9", 326.140, 221.760],
  ["M9", 326.140, 225.760],
  ["M9", 326.140, 229.760],
  ["M9", 316.140, 217.760],
  ["M9", 316.140, 221.760],
  ["M9", 316.140, 225.760],
  ["M9", 316.140, 229.760],
  ["M9", 426.140, 217.760],
  ["M9", 426.140, 221.760],
  ["M9", 426.140, 225.760],
  ["M9", 426.140, 229.760],
  ["M9", 416.140, 217.760],
  ["M9", 416.140, 221.760],
  ["M9", 416.140, 225.760],
  ["M9", 416.140, 229.760],
  ["M9", 526.140, 217.760],
  ["M9", 526.140, 221.760],
  ["M9", 526.140, 225.760],
  ["M9", 526.140, 229.760],
  ["M9", 516.140, 217.760],
  ["M9", 516.140, 221.760],
  ["M9", 516.140, 225.760],
  ["M9", 516.140, 229.760],
  ["M9", 626.140, 217.760],
  ["M9", 626.140, 221.760],
  ["M9", 626.140, 225.760],
  ["M9", 626.140, 229.760],
  ["M9", 616.140, 217.760],
  ["M9", 616.140, 221.760],
  ["M9", 616.140, 225.760],
  ["M9", 616.140, 229.760],
  ["M9", 76.140, 267.760],
  ["M9", 76.140, 271.760],
  ["M9", 76.140, 275.760],
  ["M9", 76.140, 279.760],
  ["M9", 66.140, 267.760],
  ["M9", 66.140, 271.760],
  ["M9", 66.140, 275.760],
  ["M9", 66.140, 279.760],
  ["M9", 176.140, 267.760],
  ["M9", 176.140, 271.760],
  ["M9", 176.140, 275.760],
  ["M9", 176.140, 279.760],
  ["M9", 166.140, 267.760],
  ["M9", 166.140, 271.760],
  ["M9", 166.140, 275.760],
  ["M9", 166.140, 279.760],
  ["M9", 276.140, 267.760],
  ["M9", 276.140, 271.760],
  ["M9", 276.140, 275.760],
  ["M9", 276.140, 279.760],
  ["M9", 266.140, 267.760],
  ["M9", 266.140, 271.760],
  ["M9", 266.140, 275.760],
  ["M9", 266.140, 279.760],
  ["M9", 376.140, 267.760],
  ["M9", 376.140, 271.760],
  ["M9", 376.140, 275.760],
  ["M9", 376.140, 279.760],
  ["M9", 366.140, 267.760],
  ["M9", 366.140, 271.760],
  ["M9", 366.140, 275.760],
  ["M9", 366.140, 279.760],
  ["M9", 476.140, 267.760],
  ["M9", 476.140, 271.760],
  ["M9", 476.140, 275.760],
  ["M9", 476.140, 279.760],
  ["M9", 466.140, 267.760],
  ["M9", 466.140, 271.760],
  ["M9", 466.140, 275.760],
  ["M9", 466.140, 279.760],
  ["M9", 576.140, 267.760],
  ["M9", 576.140, 271.760],
  ["M9", 576.140, 275.760],
  ["M9", 576.140, 279.760],
  ["M9", 566.140, 267.760],
  ["M9", 566.140, 271.760],
  ["M9", 566.140, 275.760],
  ["M9", 566.140, 279.760],
  ["M9", 26.140, 317.760],
  ["M9", 26.140, 321.760],
  ["M9", 26.140, 325.760],
  ["M9", 26.140, 329.760],
  ["M9", 16.140, 317.760],
  ["M9", 16.140, 321.760],
  ["M9", 16.140, 325.760],
  ["M9", 16.140, 329.760],
  ["M9", 126.140, 317.760],
  ["M9", 126.140, 321.760],
  ["M9", 126.140, 325.760],
  ["M9", 126.140, 329.760],
  ["M9", 116.140, 317.760],
  ["M9", 116.140, 321.760],
  ["M9", 116.140, 325.760],
  ["M9", 116.140, 329.760],
  ["M9", 226.140, 317.760],
  ["M9", 226.140, 321.760],
  ["M9", 226.140, 325.760],
  ["M9", 226.140, 329.760],
  ["M9", 216.140, 317.760],
  ["M9", 216.140, 321.760],
  ["M9", 216.140, 325.760],
  ["M9", 216.140, 329.760],
  ["M9", 326.140, 317.760],
  ["M9", 326.140, 321.760],
  ["M9", 326.140, 325.760],
  ["M9", 326.140, 329.760],
  ["M9", 316.140, 317.760],
  ["M9", 316.140, 321.760],
  ["M9", 316.140, 325.760],
  ["M9", 316.140, 329.760],
  ["M9", 426.140, 317.760],
  ["M9", 426.140, 321.760],
  ["M9", 426.140, 325.760],
  ["M9", 426.140, 329.760],
  ["M9", 416.140, 317.760],
  ["M9", 416.140, 321.760],
  ["M9", 416.140, 325.760],
  ["M9", 416.140, 329.760],
  ["M9", 526.140, 317.760],
  ["M9", 526.140, 321.760],
  ["M9", 526.140, 325.760],
  ["M9", 526.140, 329.760],
  ["M9", 516.140, 317.760],
  ["M9", 516.140, 321.760],
  ["M9", 516.140, 325.760],
  ["M9", 516.140, 329.760],
  ["M9", 626.140, 317.760],
  ["M9", 626.140, 321.760],
  ["M9", 626.140, 325.760],
  ["M9", 626.140, 329.760],
  ["M9", 616.140, 317.760],
  ["M9", 616.140, 321.760],
  ["M9", 616.140, 325.760],
  ["M9", 616.140, 329.760],
  ["M9", 76.140, 367.760],
  ["M9", 76.140, 371.760],
  ["M9", 76.140, 375.760],
  ["M9", 76.140, 379.760],
  ["M9", 66.140, 367.760],
  ["M9", 66.140, 371.760],
  ["M9", 66.140, 375.760],
  ["M9", 66.140, 379.760],
  ["M9", 176.140, 367.760],
  ["M9", 176.140, 371.760],
  ["M9", 176.140, 375.760],
  ["M9", 176.140, 379.760],
  ["M9", 166.140, 367.760],
  ["M9", 166.140, 371.760],
  ["M9", 166.140, 375.760],
  ["M9", 166.140, 379.760],
  ["M9", 276.140, 367.760],
  ["M9", 276.140, 371.760],
  ["M9", 276.140, 375.760],
  ["M9", 276.140, 379.760],
  ["M9", 266.140, 367.760],
  ["M9", 266.140, 371.760],
  ["M9", 266.140, 375.760],
  ["M9", 266.140, 379.760],
  ["M9", 376.140, 367.760],
  ["M9", 376.140, 371.760],
  ["M9", 376.140, 375.760],
  ["M9", 376.140, 379.760],
  ["M9", 366.140, 367.760],
  ["M9", 366.140, 371.760],
  ["M9", 366.140, 375.760],
  ["M9", 366.140, 379.760],
  ["M9", 476.140, 367.760],
  ["M9", 476.140, 371.760],
  ["M9", 476.140, 375.760],
  ["M9", 476.140, 379.760],
  ["M9", 466.140, 367.760],
  ["M9", 466.140, 371.760],
  ["M9", 466.140, 375.760],
  ["M9", 466.140, 379.760],
  ["M9", 576.140, 367.760],
  ["M9", 576.140, 371.760],
  ["M9", 576.140, 375.760],
  ["M9", 576.140, 379.760],
  ["M9", 566.140, 367.760],
  ["M9", 566.140, 371.760],
  ["M9", 566.140, 375.760],
  ["M9", 566.140, 379.760],
]
sources.VSS = [
  ["M9", 71.140, 17.760],
  ["M9", 71.140, 21.760],
  ["M9", 71.140, 25.760],
  ["M9", 71.140, 29.760],
  ["M9", 61.140, 17.760],
  ["M9", 61.140, 21.760],
  ["M9", 61.140, 25.760],
  ["M9", 61.140, 29.760],
  ["M9", 171.140, 17.760],
  ["M9", 171.140, 21.760],
  ["M9", 171.140, 25.760],
  ["M9", 171.140, 29.760],
  ["M9", 161.140, 17.760],
  ["M9", 161.140, 21.760],
  ["M9", 161.140, 25.760],
  ["M9", 161.140, 29.760],
  ["M9", 271.140, 17.760],
  ["M9", 271.140, 21.760],
  ["M9", 271.140, 25.760],
  ["M9", 271.140, 29.760],
  ["M9", 261.140, 17.760],
  ["M9", 261.140, 21.760],
  ["M9", 261.140, 25.760],
  ["M9", 261.140, 29.760],
  ["M9", 371.140, 17.760],
  ["M9", 371.140, 21.760],
  ["M9", 371.140, 25.760],
  ["M9", 371.140, 29.760],
  ["M9", 361.140, 17.760],
  ["M9", 361.140, 21.760],
  ["M9", 361.140, 25.760],
  ["M9", 361.140, 29.760],
  ["M9", 471.140, 17.760],
  ["M9", 471.140, 21.760],
  ["M9", 471.140, 25.760],
  ["M9", 471.140, 29.760],
  ["M9", 461.140, 17.760],
  ["M9", 461.140, 21.760],
  ["M9", 461.140, 25.760],
  ["M9", 461.140, 29.760],
  ["M9", 571.140, 17.760],
  ["M9", 571.140, 21.760],
  ["M9", 571.140, 25.760],
  ["M9", 571.140, 29.760],
  ["M9", 561.140, 17.760],
  ["M9", 561.140, 21.760],
  ["M9", 561.140, 25.760],
  ["M9", 561.140, 29.760],
  ["M9", 21.140, 67.760],
  ["M9", 21.140, 71.760],
  ["M9", 21.140, 75.760],
  ["M9", 21.140, 79.760],
  ["M9", 11.140, 67.760],
  ["M9", 11.140, 71.760],
  ["M9", 11.140, 75.760],
  ["M9", 11.140, 79.760],
  ["M9", 121.140, 67.760],
  ["M9", 121.140, 71.760],
  ["M9", 121.140, 75.760],
  ["M9", 121.140, 79.760],
  ["M9", 111.140, 67.760],
  ["M9", 111.140, 71.760],
  ["M9", 111.140, 75.760],
  ["M9", 111.140, 79.760],
  ["M9", 221.140, 67.760],
  ["M9", 221.140, 71.760],
  ["M9", 221.140, 75.760],
  ["M9", 221.140, 79.760],
  ["M9", 211.140, 67.760],
  ["M9", 211.140, 71.760],
  ["M9", 211.140, 75.760],
  ["M9", 211.140, 79.760],
  ["M9", 321.140, 67.760],
  ["M9", 321.140, 71.760],
  ["M9", 321.140, 75.760],
  ["M9", 321.140, 79.760],
  ["M9", 311.140, 67.760],
  ["M9", 311.140, 71.760],
  ["M9", 311.140, 75.760],
  ["M9", 311.140, 79.760],
  ["M9", 421.140, 67.760],
  ["M9", 421.140, 71.760],
  ["M9", 421.140, 75.760],
  ["M9", 421.140, 79.760],
  ["M9", 411.140, 67.760],
  ["M9", 411.140, 71.760],
  ["M9", 411.140, 75.760],
  ["M9", 411.140, 79.760],
  ["M9", 521.140, 67.760],
  ["M9", 521.140, 71.760],
  ["M9", 521.140, 75.760],
  ["M9", 521.140, 79.760],
  ["M9", 511.140, 67.760],
  ["M9", 511.140, 71.760],
  ["M9", 511.140, 75.760],
  ["M9", 511.140, 79.760],
  ["M9", 621.140, 67.760],
  ["M9", 621.140, 71.760],
  ["M9", 621.140, 75.760],
  ["M9", 621.140, 79.760],
  ["M9", 611.140, 67.760],
  ["M9", 611.140, 71.760],
  ["M9", 611.140, 75.760],
  ["M9", 611.140, 79.760],
  ["M9", 71.140, 117.760],
  ["M9", 71.140, 121.760],
  ["M9", 71.140, 125.760],
  ["M9", 71.140, 129.760],
  ["M9", 61.140, 117.760],
  ["M9", 61.140, 121.760],
  ["M9", 61.140, 125.760],
  ["M9", 61.140, 129.760],
  ["M9", 171.140, 117.760],
  ["M9", 171.140, 121.760],
  ["M9", 171.140, 125.760],
  ["M9", 171.140, 129.760],
  ["M9", 161.140, 117.760],
  ["M9", 161.140, 121.760],
  ["M9", 161.140, 125.760],
  ["M9", 161.140, 129.760],
  ["M9", 271.140, 117.760],
  ["M9", 271.140, 121.760],
  ["M9", 271.140, 125.760],
  ["M9", 271.140, 129.760],
  ["M9", 261.140, 117.760],
  ["M9", 261.140, 121.760],
  ["M9", 261.140, 125.760],
  ["M9", 261.140, 129.760],
  ["M9", 371.140, 117.760],
  ["M9", 371.140, 121.760],
  ["M9", 371.140, 125.760],
  ["M9", 371.140, 129.760],
  ["M9", 361.140, 117.760],
  ["M9", 361.140, 121.760],
  ["M9", 361.140, 125.760],
  ["M9", 361.140, 129.760],
  ["M9", 471.140, 117.760],
  ["M9", 471.140, 121.760],
  ["M9", 471.140, 125.760],
  ["M9", 471.140, 129.760],
  ["M9", 461.140, 117.760],
  ["M9", 461.140, 121.760],
  ["M9", 461.140, 125.760],
  ["M9", 461.140, 129.760],
  ["M9", 571.140, 117.760],
  ["M9", 571.140, 121.760],
  ["M9", 571.140, 125.760],
  ["M9", 571.140, 129.760],
  ["M9", 561.140, 117.760],
  ["M9", 561.140, 121.760],
  ["M9", 561.140, 125.760],
  ["M9", 561.140, 129.760],
  ["M9", 21.140, 167.760],
  ["M9", 21.140, 171.760],
  ["M9", 21.140, 175.760],
  ["M9", 21.140, 179.760],
  ["M9", 11.140, 167.760],
  ["M9", 11.140, 171.760],
  ["M9", 11.140, 175.760],
  ["M9", 11.140, 179.760],
  ["M9", 121.140, 167.760],
  ["M9", 121.140, 171.760],
  ["M9", 121.140, 175.760],
  ["M9", 121.140, 179.760],
  ["M9", 111.140, 167.760],
  ["M9", 111.140, 171.760],
  ["M9", 111.140, 175.760],
  ["M9", 111.140, 179.760],
  ["M9", 221.140, 167.760],
  ["M9", 221.140, 171.760],
  ["M9", 221.140, 175.760],
  ["M9", 221.140, 179.760],
  ["M9", 211.140, 167.760],
  ["M9", 211.140, 171.760],
  ["M9", 211.140, 175.760],
  ["M9", 211.140, 179.760],
  ["M9", 321.140, 167.760],
  ["M9", 321.140, 171.760],
  ["M9", 321.140, 175.760],
  ["M9", 321.140, 179.760],
  ["M9", 311.140, 167.760],
  ["M9", 311.140, 171.760],
  ["M9", 311.140, 175.760],
  ["M9", 311.140, 179.760],
  ["M9", 421.140, 167.760],
  ["M9", 421.140, 171.760],
  ["M9", 421.140, 175.760],
  ["M9", 421.140, 179.760],
  ["M9", 411.140, 167.760],
  ["M9", 411.140, 171.760],
  ["M9", 411.140, 175.760],
  ["M9", 411.140, 179.760],
  ["M9", 521.140, 167.760],
  ["M9", 521.140, 171.760],
  ["M9", 521.140, 175.760],
  ["M9", 521.140, 179.760],
  ["M9", 511.140, 167.760],
  ["M9", 511.140, 171.760],
  ["M9", 511.140, 175.760],
  ["M9", 511.140, 179.760],
  ["M9", 621.140, 167.760],
  ["M9", 621.140, 171.760],
  ["M9", 621.140, 175.760],
  ["M9", 621.140, 179.760],
  ["M9", 611.140, 167.760],
  ["M9", 611.140, 171.760],
  ["M9", 611.140, 175.760],
  ["M9", 611.140, 179.760],
  ["M9", 71.140, 217.760],
  ["M9", 71.140, 221.760],
  ["M9", 71.140, 225.760],
  ["M9", 71.140, 229.760],
  ["M9", 61.140, 217.760],
  ["M9", 61.140, 221.760],
  ["M9", 61.140, 225.760],
  ["M9", 61.140, 229.760],
  ["M9", 171.140, 217.760],
  ["M9", 171.140, 221.760],
  ["M9", 171.140, 225.760],
  ["M9", 171.140, 229.760],
  ["M9", 161.140, 217.760],
  ["M9", 161.140, 221.760],
  ["M9", 161.140, 225.760],
  ["M9", 161.140, 229.760],
  ["M9", 271.140, 217.760],
  ["M9", 271.140, 221.760],
  ["M9", 271.140, 225.760],
  ["M9", 271.140, 229.760],
  ["M9", 261.140, 217.760],
  ["M9", 261.140, 221.760],
  ["M9", 261.140, 225.760],
  ["M9", 261.140, 229.760],
  ["M9", 371.140, 217.760],
  ["M9", 371.140, 221.760],
  ["M9", 371.140, 225.760],
  ["M9", 371.140, 229.760],
  ["M9", 361.140, 217.760],
  ["M9", 361.140, 221.760],
  ["M9", 361.140, 225.760],
  ["M9", 361.140, 229.760],
  ["M9", 471.140, 217.760],
  ["M9", 471.140, 221.760],
  ["M9", 471.140, 225.760],
  ["M9", 471.140, 229.760],
  ["M9", 461.140, 217.760],
  ["M9", 461.140, 221.760],
  ["M9", 461.140, 225.760],
  ["M9", 461.140, 229.760],
  ["M9", 571.140, 217.760],
  ["M9", 571.140, 221.760],
  ["M9", 571.140, 225.760],
  ["M9", 571.140, 229.760],
  ["M9", 561.140, 217.760],
  ["M9", 561.140, 221.760],
  ["M9", 561.140, 225.760],
  ["M9", 561.140, 229.760],
  ["M9", 21.140, 267.760],
  ["M9", 21.140, 271.760],
  ["M9", 21.140, 275.760],
  ["M9", 21.140, 279.760],
  ["M9", 11.140, 267.760],
  ["M9", 11.140, 271.760],
  ["M9", 11.140, 275.760],
  ["M9", 11.140, 279.760],
  ["M9", 121.140, 267.760],
  ["M9", 121.140, 271.760],
  ["M9", 121.140, 275.760],
  ["M9", 121.140, 279.760],
  ["M9", 111.140, 267.760],
  ["M9", 111.140, 271.760],
  ["M9", 111.140, 275.760],
  ["M9", 111.140, 279.760],
  ["M9", 221.140, 267.760],
  ["M9", 221.140, 271.760],
  ["M9", 221.140, 275.760],
  ["M9", 221.140, 279.760],
  ["M9", 211.140, 267.760],
  ["M9", 211.140, 271.760],
  ["M9", 211.140, 275.760],
  ["M9", 211.140, 279.760],
  ["M9", 321.140, 267.760],
  ["M9", 321.140, 271.760],
  ["M9", 321.140, 275.760],
  ["M9", 321.140, 279.760],
  ["M9", 311.140, 267.760],
  ["M9", 311.140, 271.760],
  ["M9", 311.140, 275.760],
  ["M9", 311.140, 279.760],
  ["M9", 421.140, 267.760],
  ["M9", 421.140, 271.760],
  ["M9", 421.140, 275.760],
  ["M9", 421.140, 279.760],
  ["M9", 411.140, 267.760],
  ["M9", 411.140, 271.760],
  ["M9", 411.140, 275.760],
  ["M9", 411.140, 279.760],
  ["M9", 521.140, 267.760],
  ["M9", 521.140, 271.760],
  ["M9", 521.140, 275.760],
  ["M9", 521.140, 279.760],
  ["M9", 511.140, 267.760],
  ["M9", 511.140, 271.760],
  ["M9", 511.140, 275.760],
  ["M9", 511.140, 279.760],
  ["M9", 621.140, 267.760],
  ["M9", 621.140, 271.760],
  ["M9", 621.140, 275.760],
  ["M9", 621.140, 279.760],
  ["M9", 611.140, 267.760],
  ["M9", 611.140, 271.760],
  ["M9", 611.140, 275.760],
  ["M9", 611.140, 279.760],
  ["M9", 71.140, 317.760],
  ["M9", 71.140, 321.760],
  ["M9", 71.140, 325.760],
  ["M9", 71.140, 329.760],
  ["M9", 61.140, 317.760],
  ["M9", 61.140, 321.760],
  ["M9", 61.140, 325.760],
  ["M9", 61.140, 329.760],
  ["M9", 171.140, 317.760],
  ["M9", 171.140, 321.760],
  ["M9", 171.140, 325.760],
  ["M9", 171.140, 329.760],
  ["M9", 161.140, 317.760],
  ["M9", 161.140, 321.760],
  ["M9", 161.140, 325.760],
  ["M9", 161.140, 329.760],
  ["M9", 271.140, 317.760],
  ["M9", 271.140, 321.760],
  ["M9", 271.140, 325.760],
  ["M9", 271.140, 329.760],
  ["M9", 261.140, 317.760],
  ["M9", 261.140, 321.760],
  ["M9", 261.140, 325.760],
  ["M9", 261.140, 329.760],
  ["M9", 371.140, 317.760],
  ["M9", 371.140, 321.760],
  ["M9", 371.140, 325.760],
  ["M9", 371.140, 329.760],
  ["M9", 361.140, 317.760],
  ["M9", 361.140, 321.760],
  ["M9", 361.140, 325.760],
  ["M9", 361.140, 329.760],
  ["M9", 471.140, 317.760],
  ["M9", 471.140, 321.760],
  ["M9", 471.140, 325.760],
  ["M9", 471.140, 329.760],
  ["M9", 461.140, 317.760],
  ["M9", 461.140, 321.760],
  ["M9", 461.140, 325.760],
  ["M9", 461.140, 329.760],
  ["M9", 571.140, 317.760],
  ["M9", 571.140, 321.760],
  ["M9", 571.140, 325.760],
  ["M9", 571.140, 329.760],
  ["M9", 561.140, 317.760],
  ["M9", 561.140, 321.760],
  ["M9", 561.140, 325.760],
  ["M9", 561.140, 329.760],
  ["M9", 21.140, 367.760],
  ["M9", 21.140, 371.760],
  ["M9", 21.140, 375.760],
  ["M9", 21.140, 379.760],
  ["M9", 11.140, 367.760],
  ["M9", 11.140, 371.760],
  ["M9", 11.140, 375.760],
  ["M9", 11.140, 379.760],
  ["M9", 121.140, 367.760],
  ["M9", 121.140, 371.760],
  ["M9", 121.140, 375.760],
  ["M9", 121.140, 379.760],
  ["M9", 111.140, 367.760],
  ["M9", 111.140, 371.760],
  ["M9", 111.140, 375.760],
  ["M9", 111.140, 379.760],
  ["M9", 321.140, 367.760],
  ["M9", 321.140, 371.760],
  ["M9", 321.140, 375.760],
  ["M9", 321.140, 379.760],
  ["M9", 311.140, 367.760],
  ["M9", 311.140, 371.760],
  ["M9", 311.140, 375.760],
  ["M9", 311.140, 379.760],
  ["M9", 421.140, 367.760],
  ["M9", 421.140, 371.760],
  ["M9", 421.140, 375.760],
  ["M9", 421.140, 379.760],
  ["M9", 411.140, 367.760],
  ["M9", 411.140, 371.760],
  ["M9", 411.140, 375.760],
  ["M9", 411.140, 379.760],
  ["M9", 521.140, 367.760],
  ["M9", 521.140, 371.760],
  ["M9", 521.140, 375.760],
  ["M9", 521.140, 379.760],
  ["M9", 511.140, 367.760],
  ["M9", 511.140, 371.760],
  ["M9", 511.140, 375.760],
  ["M9", 511.140, 379.760],
  ["M9", 621.140, 367.760],
  ["M9", 621.140, 371.760],
  ["M9", 621.140, 375.760],
  ["M9", 621.140, 379.760],
  ["M9", 611.140, 367.760],
  ["M9", 611.140, 371.760],
  ["M9", 611.140, 375.760],
  ["M9", 611.140, 379.760],
]
