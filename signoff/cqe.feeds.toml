# Feed points for the IR check: M9 straps under each core bump of the top.
# Written by flow/cqe/feed_points.tcl (make top-feeds) from the bump map and the grid.
[power]
sources.VDD = [
  ["M9", 23.500, 16.640],
  ["M9", 23.500, 20.640],
  ["M9", 23.500, 24.640],
  ["M9", 23.500, 28.640],
  ["M9", 13.500, 16.640],
  ["M9", 13.500, 20.640],
  ["M9", 13.500, 24.640],
  ["M9", 13.500, 28.640],
  ["M9", 123.500, 16.640],
  ["M9", 123.500, 20.640],
  ["M9", 123.500, 24.640],
  ["M9", 123.500, 28.640],
  ["M9", 113.500, 16.640],
  ["M9", 113.500, 20.640],
  ["M9", 113.500, 24.640],
  ["M9", 113.500, 28.640],
  ["M9", 223.500, 16.640],
  ["M9", 223.500, 20.640],
  ["M9", 223.500, 24.640],
  ["M9", 223.500, 28.640],
  ["M9", 213.500, 16.640],
  ["M9", 213.500, 20.640],
  ["M9", 213.500, 24.640],
  ["M9", 213.500, 28.640],
  ["M9", 323.500, 16.640],
  ["M9", 323.500, 20.640],
  ["M9", 323.500, 24.640],
  ["M9", 323.500, 28.640],
  ["M9", 313.500, 16.640],
  ["M9", 313.500, 20.640],
  ["M9", 313.500, 24.640],
  ["M9", 313.500, 28.640],
  ["M9", 423.500, 16.640],
  ["M9", 423.500, 20.640],
  ["M9", 423.500, 24.640],
  ["M9", 423.500, 28.640],
  ["M9", 413.500, 16.640],
  ["M9", 413.500, 20.640],
  ["M9", 413.500, 24.640],
  ["M9", 413.500, 28.640],
  ["M9", 523.500, 16.640],
  ["M9", 523.500, 20.640],
  ["M9", 523.500, 24.640],
  ["M9", 523.500, 28.640],
  ["M9", 513.500, 16.640],
  ["M9", 513.500, 20.640],
  ["M9", 513.500, 24.640],
  ["M9", 513.500, 28.640],
  ["M9", 623.500, 16.640],
  ["M9", 623.500, 20.640],
  ["M9", 623.500, 24.640],
  ["M9", 623.500, 28.640],
  ["M9", 613.500, 16.640],
  ["M9", 613.500, 20.640],
  ["M9", 613.500, 24.640],
  ["M9", 613.500, 28.640],
  ["M9", 73.500, 66.640],
  ["M9", 73.500, 70.640],
  ["M9", 73.500, 74.640],
  ["M9", 73.500, 78.640],
  ["M9", 63.500, 66.640],
  ["M9", 63.500, 70.640],
  ["M9", 63.500, 74.640],
  ["M9", 63.500, 78.640],
  ["M9", 173.500, 66.640],
  ["M9", 173.500, 70.640],
  ["M9", 173.500, 74.640],
  ["M9", 173.500, 78.640],
  ["M9", 163.500, 66.640],
  ["M9", 163.500, 70.640],
  ["M9", 163.500, 74.640],
  ["M9", 163.500, 78.640],
  ["M9", 273.500, 66.640],
  ["M9", 273.500, 70.640],
  ["M9", 273.500, 74.640],
  ["M9", 273.500, 78.640],
  ["M9", 263.500, 66.640],
  ["M9", 263.500, 70.640],
  ["M9", 263.500, 74.640],
  ["M9", 263.500, 78.640],
  ["M9", 373.500, 66.640],
  ["M9", 373.500, 70.640],
  ["M9", 373.500, 74.640],
  ["M9", 373.500, 78.640],
  ["M9", 363.500, 66.640],
  ["M9", 363.500, 70.640],
  ["M9", 363.500, 74.640],
  ["M9", 363.500, 78.640],
  ["M9", 473.500, 66.640],
  ["M9", 473.500, 70.640],
  ["M9", 473.500, 74.640],
  ["M9", 473.500, 78.640],
  ["M9", 463.500, 66.640],
  ["M9", 463.500, 70.640],
  ["M9", 463.500, 74.640],
  ["M9", 463.500, 78.640],
  ["M9", 573.500, 66.640],
  ["M9", 573.500, 70.640],
  ["M9", 573.500, 74.640],
  ["M9", 573.500, 78.640],
  ["M9", 563.500, 66.640],
  ["M9", 563.500, 70.640],
  ["M9", 563.500, 74.640],
  ["M9", 563.500, 78.640],
  ["M9", 23.500, 116.640],
  ["M9", 23.500, 120.640],
  ["M9", 23.500, 124.640],
  ["M9", 23.500, 128.640],
  ["M9", 13.500, 116.640],
  ["M9", 13.500, 120.640],
  ["M9", 13.500, 124.640],
  ["M9", 13.500, 128.640],
  ["M9", 123.500, 116.640],
  ["M9", 123.500, 120.640],
  ["M9", 123.500, 124.640],
  ["M9", 123.500, 128.640],
  ["M9", 113.500, 116.640],
  ["M9", 113.500, 120.640],
  ["M9", 113.500, 124.640],
  ["M9", 113.500, 128.640],
  ["M9", 223.500, 116.640],
  ["M9", 223.500, 120.640],
  ["M9", 223.500, 124.640],
  ["M9", 223.500, 128.640],
  ["M9", 213.500, 116.640],
  ["M9", 213.500, 120.640],
  ["M9", 213.500, 124.640],
  ["M9", 213.500, 128.640],
  ["M9", 323.500, 116.640],
  ["M9", 323.500, 120.640],
  ["M9", 323.500, 124.640],
  ["M9", 323.500, 128.640],
  ["M9", 313.500, 116.640],
  ["M9", 313.500, 120.640],
  ["M9", 313.500, 124.640],
  ["M9", 313.500, 128.640],
  ["M9", 423.500, 116.640],
  ["M9", 423.500, 120.640],
  ["M9", 423.500, 124.640],
  ["M9", 423.500, 128.640],
  ["M9", 413.500, 116.640],
  ["M9", 413.500, 120.640],
  ["M9", 413.500, 124.640],
  ["M9", 413.500, 128.640],
  ["M9", 523.500, 116.640],
  ["M9", 523.500, 120.640],
  ["M9", 523.500, 124.640],
  ["M9", 523.500, 128.640],
  ["M9", 513.500, 116.640],
  ["M9", 513.500, 120.640],
  ["M9", 513.500, 124.640],
  ["M9", 513.500, 128.640],
  ["M9", 623.500, 116.640],
  ["M9", 623.500, 120.640],
  ["M9", 623.500, 124.640],
  ["M9", 623.500, 128.640],
  ["M9", 613.500, 116.640],
  ["M9", 613.500, 120.640],
  ["M9", 613.500, 124.640],
  ["M9", 613.500, 128.640],
  ["M9", 73.500, 166.640],
  ["M9", 73.500, 170.640],
  ["M9", 73.500, 174.640],
  ["M9", 73.500, 178.640],
  ["M9", 63.500, 166.640],
  ["M9", 63.500, 170.640],
  ["M9", 63.500, 174.640],
  ["M9", 63.500, 178.640],
  ["M9", 173.500, 166.640],
  ["M9", 173.500, 170.640],
  ["M9", 173.500, 174.640],
  ["M9", 173.500, 178.640],
  ["M9", 163.500, 166.640],
  ["M9", 163.500, 170.640],
  ["M9", 163.500, 174.640],
  ["M9", 163.500, 178.640],
  ["M9", 273.500, 166.640],
  ["M9", 273.500, 170.640],
  ["M9", 273.500, 174.640],
  ["M9", 273.500, 178.640],
  ["M9", 263.500, 166.640],
  ["M9", 263.500, 170.640],
  ["M9", 263.500, 174.640],
  ["M9", 263.500, 178.640],
  ["M9", 373.500, 166.640],
  ["M9", 373.500, 170.640],
  ["M9", 373.500, 174.640],
  ["M9", 373.500, 178.640],
  ["M9", 363.500, 166.640],
  ["M9", 363.500, 170.640],
  ["M9", 363.500, 174.640],
  ["M9", 363.500, 178.640],
  ["M9", 473.500, 166.640],
  ["M9", 473.500, 170.640],
  ["M9", 473.500, 174.640],
  ["M9", 473.500, 178.640],
  ["M9", 463.500, 166.640],
  ["M9", 463.500, 170.640],
  ["M9", 463.500, 174.640],
  ["M9", 463.500, 178.640],
  ["M9", 573.500, 166.640],
  ["M9", 573.500, 170.640],
  ["M9", 573.500, 174.640],
  ["M9", 573.500, 178.640],
  ["M9", 563.500, 166.640],
  ["M9", 563.500, 170.640],
  ["M9", 563.500, 174.640],
  ["M9", 563.500, 178.640],
  ["M9", 23.500, 216.640],
  ["M9", 23.500, 220.640],
  ["M9", 23.500, 224.640],
  ["M9", 23.500, 228.640],
  ["M9", 13.500, 216.640],
  ["M9", 13.500, 220.640],
  ["M9", 13.500, 224.640],
  ["M9", 13.500, 228.640],
  ["M9", 123.500, 216.640],
  ["M9", 123.500, 220.640],
  ["M9", 123.500, 224.640],
  ["M9", 123.500, 228.640],
  ["M9", 113.500, 216.640],
  ["M9", 113.500, 220.640],
  ["M9", 113.500, 224.640],
  ["M9", 113.500, 228.640],
  ["M9", 223.500, 216.640],
  ["M9", 223.500, 220.640],
  ["M9", 223.500, 224.640],
  ["M9", 223.500, 228.640],
  ["M9", 213.500, 216.640],
  ["M9", 213.500, 220.640],
  ["M9", 213.500, 224.640],
  ["M9", 213.500, 228.640],
  ["M9", 323.500, 216.640],
  ["M9", 323.500, 220.640],
  ["M9", 323.500, 224.640],
  ["M9", 323.500, 228.640],
  ["M9", 313.500, 216.640],
  ["M9", 313.500, 220.640],
  ["M9", 313.500, 224.640],
  ["M9", 313.500, 228.640],
  ["M9", 423.500, 216.640],
  ["M9", 423.500, 220.640],
  ["M9", 423.500, 224.640],
  ["M9", 423.500, 228.640],
  ["M9", 413.500, 216.640],
  ["M9", 413.500, 220.640],
  ["M9", 413.500, 224.640],
  ["M9", 413.500, 228.640],
  ["M9", 523.500, 216.640],
  ["M9", 523.500, 220.640],
  ["M9", 523.500, 224.640],
  ["M9", 523.500, 228.640],
  ["M9", 513.500, 216.640],
  ["M9", 513.500, 220.640],
  ["M9", 513.500, 224.640],
  ["M9", 513.500, 228.640],
  ["M9", 623.500, 216.640],
  ["M9", 623.500, 220.640],
  ["M9", 623.500, 224.640],
  ["M9", 623.500, 228.640],
  ["M9", 613.500, 216.640],
  ["M9", 613.500, 220.640],
  ["M9", 613.500, 224.640],
  ["M9", 613.500, 228.640],
  ["M9", 73.500, 266.640],
  ["M9", 73.500, 270.640],
  ["M9", 73.500, 274.640],
  ["M9", 73.500, 278.640],
  ["M9", 63.500, 266.640],
  ["M9", 63.500, 270.640],
  ["M9", 63.500, 274.640],
  ["M9", 63.500, 278.640],
  ["M9", 173.500, 266.640],
  ["M9", 173.500, 270.640],
  ["M9", 173.500, 274.640],
  ["M9", 173.500, 278.640],
  ["M9", 163.500, 266.640],
  ["M9", 163.500, 270.640],
  ["M9", 163.500, 274.640],
  ["M9", 163.500, 278.640],
  ["M9", 273.500, 266.640],
  ["M9", 273.500, 270.640],
  ["M9", 273.500, 274.640],
  ["M9", 273.500, 278.640],
  ["M9", 263.500, 266.640],
  ["M9", 263.500, 270.640],
  ["M9", 263.500, 274.640],
  ["M9", 263.500, 278.640],
  ["M9", 373.500, 266.640],
  ["M9", 373.500, 270.640],
  ["M9", 373.500, 274.640],
  ["M9", 373.500, 278.640],
  ["M9", 363.500, 266.640],
  ["M9", 363.500, 270.640],
  ["M9", 363.500, 274.640],
  ["M9", 363.500, 278.640],
  ["M9", 473.500, 266.640],
  ["M9", 473.500, 270.640],
  ["M9", 473.500, 274.640],
  ["M9", 473.500, 278.640],
  ["M9", 463.500, 266.640],
  ["M9", 463.500, 270.640],
  ["M9", 463.500, 274.640],
  ["M9", 463.500, 278.640],
  ["M9", 573.500, 266.640],
  ["M9", 573.500, 270.640],
  ["M9", 573.500, 274.640],
  ["M9", 573.500, 278.640],
  ["M9", 563.500, 266.640],
  ["M9", 563.500, 270.640],
  ["M9", 563.500, 274.640],
  ["M9", 563.500, 278.640],
  ["M9", 23.500, 316.640],
  ["M9", 23.500, 320.640],
  ["M9", 23.500, 324.640],
  ["M9", 23.500, 328.640],
  ["M9", 13.500, 316.640],
  ["M9", 13.500, 320.640],
  ["M9", 13.500, 324.640],
  ["M9", 13.500, 328.640],
  ["M9", 123.500, 316.640],
  ["M9", 123.500, 320.640],
  ["M9", 123.500, 324.640],
  ["M9", 123.500, 328.640],
  ["M9", 113.500, 316.640],
  ["M9", 113.500, 320.640],
  ["M9", 113.500, 324.640],
  ["M9", 113.500, 328.640],
  ["M9", 223.500, 316.640],
  ["M9", 223.500, 320.640],
  ["M9", 223.500, 324.640],
  ["M9", 223.500, 328.640],
  ["M9", 213.500, 316.640],
  ["M9", 213.500, 320.640],
  ["M9", 213.500, 324.640],
  ["M9", 213.500, 328.640],
  ["M9", 323.500, 316.640],
  ["M9", 323.500, 320.640],
  ["M9", 323.500, 324.640],
  ["M9", 323.500, 328.640],
  ["M9", 313.500, 316.640],
  ["M9", 313.500, 320.640],
  ["M9", 313.500, 324.640],
  ["M9", 313.500, 328.640],
  ["M9", 423.500, 316.640],
  ["M9", 423.500, 320.640],
  ["M9", 423.500, 324.640],
  ["M9", 423.500, 328.640],
  ["M9", 413.500, 316.640],
  ["M9", 413.500, 320.640],
  ["M9", 413.500, 324.640],
  ["M9", 413.500, 328.640],
  ["M9", 523.500, 316.640],
  ["M9", 523.500, 320.640],
  ["M9", 523.500, 324.640],
  ["M9", 523.500, 328.640],
  ["M9", 513.500, 316.640],
  ["M9", 513.500, 320.640],
  ["M9", 513.500, 324.640],
  ["M9", 513.500, 328.640],
  ["M9", 623.500, 316.640],
  ["M9", 623.500, 320.640],
  ["M9", 623.500, 324.640],
  ["M9", 623.500, 328.640],
  ["M9", 613.500, 316.640],
  ["M9", 613.500, 320.640],
  ["M9", 613.500, 324.640],
  ["M9", 613.500, 328.640],
  ["M9", 73.500, 366.640],
  ["M9", 73.500, 370.640],
  ["M9", 73.500, 374.640],
  ["M9", 73.500, 378.640],
  ["M9", 63.500, 366.640],
  ["M9", 63.500, 370.640],
  ["M9", 63.500, 374.640],
  ["M9", 63.500, 378.640],
  ["M9", 173.500, 366.640],
  ["M9", 173.500, 370.640],
  ["M9", 173.500, 374.640],
  ["M9", 173.500, 378.640],
  ["M9", 163.500, 366.640],
  ["M9", 163.500, 370.640],
  ["M9", 163.500, 374.640],
  ["M9", 163.500, 378.640],
  ["M9", 273.500, 366.640],
  ["M9", 273.500, 370.640],
  ["M9", 273.500, 374.640],
  ["M9", 273.500, 378.640],
  ["M9", 263.500, 366.640],
  ["M9", 263.500, 370.640],
  ["M9", 263.500, 374.640],
  ["M9", 263.500, 378.640],
  ["M9", 373.500, 366.640],
  ["M9", 373.500, 370.640],
  ["M9", 373.500, 374.640],
  ["M9", 373.500, 378.640],
  ["M9", 363.500, 366.640],
  ["M9", 363.500, 370.640],
  ["M9", 363.500, 374.640],
  ["M9", 363.500, 378.640],
  ["M9", 473.500, 366.640],
  ["M9", 473.500, 370.640],
  ["M9", 473.500, 374.640],
  ["M9", 473.500, 378.640],
  ["M9", 463.500, 366.640],
  ["M9", 463.500, 370.640],
  ["M9", 463.500, 374.640],
  ["M9", 463.500, 378.640],
  ["M9", 573.500, 366.640],
  ["M9", 573.500, 370.640],
  ["M9", 573.500, 374.640],
  ["M9", 573.500, 378.640],
  ["M9", 563.500, 366.640],
  ["M9", 563.500, 370.640],
  ["M9", 563.500, 374.640],
  ["M9", 563.500, 378.640],
]
sources.VSS = [
  ["M9", 68.500, 16.640],
  ["M9", 68.500, 20.640],
  ["M9", 68.500, 24.640],
  ["M9", 68.500, 28.640],
  ["M9", 58.500, 16.640],
  ["M9", 58.500, 20.640],
  ["M9", 58.500, 24.640],
  ["M9", 58.500, 28.640],
  ["M9", 168.500, 16.640],
  ["M9", 168.500, 20.640],
  ["M9", 168.500, 24.640],
  ["M9", 168.500, 28.640],
  ["M9", 158.500, 16.640],
  ["M9", 158.500, 20.640],
  ["M9", 158.500, 24.640],
  ["M9", 158.500, 28.640],
  ["M9", 268.500, 16.640],
  ["M9", 268.500, 20.640],
  ["M9", 268.500, 24.640],
  ["M9", 268.500, 28.640],
  ["M9", 258.500, 16.640],
  ["M9", 258.500, 20.640],
  ["M9", 258.500, 24.640],
  ["M9", 258.500, 28.640],
  ["M9", 368.500, 16.640],
  ["M9", 368.500, 20.640],
  ["M9", 368.500, 24.640],
  ["M9", 368.500, 28.640],
  ["M9", 358.500, 16.640],
  ["M9", 358.500, 20.640],
  ["M9", 358.500, 24.640],
  ["M9", 358.500, 28.640],
  ["M9", 468.500, 16.640],
  ["M9", 468.500, 20.640],
  ["M9", 468.500, 24.640],
  ["M9", 468.500, 28.640],
  ["M9", 458.500, 16.640],
  ["M9", 458.500, 20.640],
  ["M9", 458.500, 24.640],
  ["M9", 458.500, 28.640],
  ["M9", 568.500, 16.640],
  ["M9", 568.500, 20.640],
  ["M9", 568.500, 24.640],
  ["M9", 568.500, 28.640],
  ["M9", 558.500, 16.640],
  ["M9", 558.500, 20.640],
  ["M9", 558.500, 24.640],
  ["M9", 558.500, 28.640],
  ["M9", 18.500, 66.640],
  ["M9", 18.500, 70.640],
  ["M9", 18.500, 74.640],
  ["M9", 18.500, 78.640],
  ["M9", 8.500, 66.640],
  ["M9", 8.500, 70.640],
  ["M9", 8.500, 74.640],
  ["M9", 8.500, 78.640],
  ["M9", 118.500, 66.640],
  ["M9", 118.500, 70.640],
  ["M9", 118.500, 74.640],
  ["M9", 118.500, 78.640],
  ["M9", 108.500, 66.640],
  ["M9", 108.500, 70.640],
  ["M9", 108.500, 74.640],
  ["M9", 108.500, 78.640],
  ["M9", 218.500, 66.640],
  ["M9", 218.500, 70.640],
  ["M9", 218.500, 74.640],
  ["M9", 218.500, 78.640],
  ["M9", 208.500, 66.640],
  ["M9", 208.500, 70.640],
  ["M9", 208.500, 74.640],
  ["M9", 208.500, 78.640],
  ["M9", 318.500, 66.640],
  ["M9", 318.500, 70.640],
  ["M9", 318.500, 74.640],
  ["M9", 318.500, 78.640],
  ["M9", 308.500, 66.640],
  ["M9", 308.500, 70.640],
  ["M9", 308.500, 74.640],
  ["M9", 308.500, 78.640],
  ["M9", 418.500, 66.640],
  ["M9", 418.500, 70.640],
  ["M9", 418.500, 74.640],
  ["M9", 418.500, 78.640],
  ["M9", 408.500, 66.640],
  ["M9", 408.500, 70.640],
  ["M9", 408.500, 74.640],
  ["M9", 408.500, 78.640],
  ["M9", 518.500, 66.640],
  ["M9", 518.500, 70.640],
  ["M9", 518.500, 74.640],
  ["M9", 518.500, 78.640],
  ["M9", 508.500, 66.640],
  ["M9", 508.500, 70.640],
  ["M9", 508.500, 74.640],
  ["M9", 508.500, 78.640],
  ["M9", 618.500, 66.640],
  ["M9", 618.500, 70.640],
  ["M9", 618.500, 74.640],
  ["M9", 618.500, 78.640],
  ["M9", 608.500, 66.640],
  ["M9", 608.500, 70.640],
  ["M9", 608.500, 74.640],
  ["M9", 608.500, 78.640],
  ["M9", 68.500, 116.640],
  ["M9", 68.500, 120.640],
  ["M9", 68.500, 124.640],
  ["M9", 68.500, 128.640],
  ["M9", 58.500, 116.640],
  ["M9", 58.500, 120.640],
  ["M9", 58.500, 124.640],
  ["M9", 58.500, 128.640],
  ["M9", 168.500, 116.640],
  ["M9", 168.500, 120.640],
  ["M9", 168.500, 124.640],
  ["M9", 168.500, 128.640],
  ["M9", 158.500, 116.640],
  ["M9", 158.500, 120.640],
  ["M9", 158.500, 124.640],
  ["M9", 158.500, 128.640],
  ["M9", 268.500, 116.640],
  ["M9", 268.500, 120.640],
  ["M9", 268.500, 124.640],
  ["M9", 268.500, 128.640],
  ["M9", 258.500, 116.640],
  ["M9", 258.500, 120.640],
  ["M9", 258.500, 124.640],
  ["M9", 258.500, 128.640],
  ["M9", 368.500, 116.640],
  ["M9", 368.500, 120.640],
  ["M9", 368.500, 124.640],
  ["M9", 368.500, 128.640],
  ["M9", 358.500, 116.640],
  ["M9", 358.500, 120.640],
  ["M9", 358.500, 124.640],
  ["M9", 358.500, 128.640],
  ["M9", 468.500, 116.640],
  ["M9", 468.500, 120.640],
  ["M9", 468.500, 124.640],
  ["M9", 468.500, 128.640],
  ["M9", 458.500, 116.640],
  ["M9", 458.500, 120.640],
  ["M9", 458.500, 124.640],
  ["M9", 458.500, 128.640],
  ["M9", 568.500, 116.640],
  ["M9", 568.500, 120.640],
  ["M9", 568.500, 124.640],
  ["M9", 568.500, 128.640],
  ["M9", 558.500, 116.640],
  ["M9", 558.500, 120.640],
  ["M9", 558.500, 124.640],
  ["M9", 558.500, 128.640],
  ["M9", 18.500, 166.640],
  ["M9", 18.500, 170.640],
  ["M9", 18.500, 174.640],
  ["M9", 18.500, 178.640],
  ["M9", 8.500, 166.640],
  ["M9", 8.500, 170.640],
  ["M9", 8.500, 174.640],
  ["M9", 8.500, 178.640],
  ["M9", 118.500, 166.640],
  ["M9", 118.500, 170.640],
  ["M9", 118.500, 174.640],
  ["M9", 118.500, 178.640],
  ["M9", 108.500, 166.640],
  ["M9", 108.500, 170.640],
  ["M9", 108.500, 174.640],
  ["M9", 108.500, 178.640],
  ["M9", 218.500, 166.640],
  ["M9", 218.500, 170.640],
  ["M9", 218.500, 174.640],
  ["M9", 218.500, 178.640],
  ["M9", 208.500, 166.640],
  ["M9", 208.500, 170.640],
  ["M9", 208.500, 174.640],
  ["M9", 208.500, 178.640],
  ["M9", 318.500, 166.640],
  ["M9", 318.500, 170.640],
  ["M9", 318.500, 174.640],
  ["M9", 318.500, 178.640],
  ["M9", 308.500, 166.640],
  ["M9", 308.500, 170.640],
  ["M9", 308.500, 174.640],
  ["M9", 308.500, 178.640],
  ["M9", 418.500, 166.640],
  ["M9", 418.500, 170.640],
  ["M9", 418.500, 174.640],
  ["M9", 418.500, 178.640],
  ["M9", 408.500, 166.640],
  ["M9", 408.500, 170.640],
  ["M9", 408.500, 174.640],
  ["M9", 408.500, 178.640],
  ["M9", 518.500, 166.640],
  ["M9", 518.500, 170.640],
  ["M9", 518.500, 174.640],
  ["M9", 518.500, 178.640],
  ["M9", 508.500, 166.640],
  ["M9", 508.500, 170.640],
  ["M9", 508.500, 174.640],
  ["M9", 508.500, 178.640],
  ["M9", 618.500, 166.640],
  ["M9", 618.500, 170.640],
  ["M9", 618.500, 174.640],
  ["M9", 618.500, 178.640],
  ["M9", 608.500, 166.640],
  ["M9", 608.500, 170.640],
  ["M9", 608.500, 174.640],
  ["M9", 608.500, 178.640],
  ["M9", 68.500, 216.640],
  ["M9", 68.500, 220.640],
  ["M9", 68.500, 224.640],
  ["M9", 68.500, 228.640],
  ["M9", 58.500, 216.640],
  ["M9", 58.500, 220.640],
  ["M9", 58.500, 224.640],
  ["M9", 58.500, 228.640],
  ["M9", 168.500, 216.640],
  ["M9", 168.500, 220.640],
  ["M9", 168.500, 224.640],
  ["M9", 168.500, 228.640],
  ["M9", 158.500, 216.640],
  ["M9", 158.500, 220.640],
  ["M9", 158.500, 224.640],
  ["M9", 158.500, 228.640],
  ["M9", 268.500, 216.640],
  ["M9", 268.500, 220.640],
  ["M9", 268.500, 224.640],
  ["M9", 268.500, 228.640],
  ["M9", 258.500, 216.640],
  ["M9", 258.500, 220.640],
  ["M9", 258.500, 224.640],
  ["M9", 258.500, 228.640],
  ["M9", 368.500, 216.640],
  ["M9", 368.500, 220.640],
  ["M9", 368.500, 224.640],
  ["M9", 368.500, 228.640],
  ["M9", 358.500, 216.640],
  ["M9", 358.500, 220.640],
  ["M9", 358.500, 224.640],
  ["M9", 358.500, 228.640],
  ["M9", 468.500, 216.640],
  ["M9", 468.500, 220.640],
  ["M9", 468.500, 224.640],
  ["M9", 468.500, 228.640],
  ["M9", 458.500, 216.640],
  ["M9", 458.500, 220.640],
  ["M9", 458.500, 224.640],
  ["M9", 458.500, 228.640],
  ["M9", 568.500, 216.640],
  ["M9", 568.500, 220.640],
  ["M9", 568.500, 224.640],
  ["M9", 568.500, 228.640],
  ["M9", 558.500, 216.640],
  ["M9", 558.500, 220.640],
  ["M9", 558.500, 224.640],
  ["M9", 558.500, 228.640],
  ["M9", 18.500, 266.640],
  ["M9", 18.500, 270.640],
  ["M9", 18.500, 274.640],
  ["M9", 18.500, 278.640],
  ["M9", 8.500, 266.640],
  ["M9", 8.500, 270.640],
  ["M9", 8.500, 274.640],
  ["M9", 8.500, 278.640],
  ["M9", 118.500, 266.640],
  ["M9", 118.500, 270.640],
  ["M9", 118.500, 274.640],
  ["M9", 118.500, 278.640],
  ["M9", 108.500, 266.640],
  ["M9", 108.500, 270.640],
  ["M9", 108.500, 274.640],
  ["M9", 108.500, 278.640],
  ["M9", 218.500, 266.640],
  ["M9", 218.500, 270.640],
  ["M9", 218.500, 274.640],
  ["M9", 218.500, 278.640],
  ["M9", 208.500, 266.640],
  ["M9", 208.500, 270.640],
  ["M9", 208.500, 274.640],
  ["M9", 208.500, 278.640],
  ["M9", 318.500, 266.640],
  ["M9", 318.500, 270.640],
  ["M9", 318.500, 274.640],
  ["M9", 318.500, 278.640],
  ["M9", 308.500, 266.640],
  ["M9", 308.500, 270.640],
  ["M9", 308.500, 274.640],
  ["M9", 308.500, 278.640],
  ["M9", 418.500, 266.640],
  ["M9", 418.500, 270.640],
  ["M9", 418.500, 274.640],
  ["M9", 418.500, 278.640],
  ["M9", 408.500, 266.640],
  ["M9", 408.500, 270.640],
  ["M9", 408.500, 274.640],
  ["M9", 408.500, 278.640],
  ["M9", 518.500, 266.640],
  ["M9", 518.500, 270.640],
  ["M9", 518.500, 274.640],
  ["M9", 518.500, 278.640],
  ["M9", 508.500, 266.640],
  ["M9", 508.500, 270.640],
  ["M9", 508.500, 274.640],
  ["M9", 508.500, 278.640],
  ["M9", 618.500, 266.640],
  ["M9", 618.500, 270.640],
  ["M9", 618.500, 274.640],
  ["M9", 618.500, 278.640],
  ["M9", 608.500, 266.640],
  ["M9", 608.500, 270.640],
  ["M9", 608.500, 274.640],
  ["M9", 608.500, 278.640],
  ["M9", 68.500, 316.640],
  ["M9", 68.500, 320.640],
  ["M9", 68.500, 324.640],
  ["M9", 68.500, 328.640],
  ["M9", 58.500, 316.640],
  ["M9", 58.500, 320.640],
  ["M9", 58.500, 324.640],
  ["M9", 58.500, 328.640],
  ["M9", 168.500, 316.640],
  ["M9", 168.500, 320.640],
  ["M9", 168.500, 324.640],
  ["M9", 168.500, 328.640],
  ["M9", 158.500, 316.640],
  ["M9", 158.500, 320.640],
  ["M9", 158.500, 324.640],
  ["M9", 158.500, 328.640],
  ["M9", 268.500, 316.640],
  ["M9", 268.500, 320.640],
  ["M9", 268.500, 324.640],
  ["M9", 268.500, 328.640],
  ["M9", 258.500, 316.640],
  ["M9", 258.500, 320.640],
  ["M9", 258.500, 324.640],
  ["M9", 258.500, 328.640],
  ["M9", 368.500, 316.640],
  ["M9", 368.500, 320.640],
  ["M9", 368.500, 324.640],
  ["M9", 368.500, 328.640],
  ["M9", 358.500, 316.640],
  ["M9", 358.500, 320.640],
  ["M9", 358.500, 324.640],
  ["M9", 358.500, 328.640],
  ["M9", 468.500, 316.640],
  ["M9", 468.500, 320.640],
  ["M9", 468.500, 324.640],
  ["M9", 468.500, 328.640],
  ["M9", 458.500, 316.640],
  ["M9", 458.500, 320.640],
  ["M9", 458.500, 324.640],
  ["M9", 458.500, 328.640],
  ["M9", 568.500, 316.640],
  ["M9", 568.500, 320.640],
  ["M9", 568.500, 324.640],
  ["M9", 568.500, 328.640],
  ["M9", 558.500, 316.640],
  ["M9", 558.500, 320.640],
  ["M9", 558.500, 324.640],
  ["M9", 558.500, 328.640],
  ["M9", 18.500, 366.640],
  ["M9", 18.500, 370.640],
  ["M9", 18.500, 374.640],
  ["M9", 18.500, 378.640],
  ["M9", 8.500, 366.640],
  ["M9", 8.500, 370.640],
  ["M9", 8.500, 374.640],
  ["M9", 8.500, 378.640],
  ["M9", 118.500, 366.640],
  ["M9", 118.500, 370.640],
  ["M9", 118.500, 374.640],
  ["M9", 118.500, 378.640],
  ["M9", 108.500, 366.640],
  ["M9", 108.500, 370.640],
  ["M9", 108.500, 374.640],
  ["M9", 108.500, 378.640],
  ["M9", 318.500, 366.640],
  ["M9", 318.500, 370.640],
  ["M9", 318.500, 374.640],
  ["M9", 318.500, 378.640],
  ["M9", 308.500, 366.640],
  ["M9", 308.500, 370.640],
  ["M9", 308.500, 374.640],
  ["M9", 308.500, 378.640],
  ["M9", 418.500, 366.640],
  ["M9", 418.500, 370.640],
  ["M9", 418.500, 374.640],
  ["M9", 418.500, 378.640],
  ["M9", 408.500, 366.640],
  ["M9", 408.500, 370.640],
  ["M9", 408.500, 374.640],
  ["M9", 408.500, 378.640],
  ["M9", 518.500, 366.640],
  ["M9", 518.500, 370.640],
  ["M9", 518.500, 374.640],
  ["M9", 518.500, 378.640],
  ["M9", 508.500, 366.640],
  ["M9", 508.500, 370.640],
  ["M9", 508.500, 374.640],
  ["M9", 508.500, 378.640],
  ["M9", 618.500, 366.640],
  ["M9", 618.500, 370.640],
  ["M9", 618.500, 374.640],
  ["M9", 618.500, 378.640],
  ["M9", 608.500, 366.640],
  ["M9", 608.500, 370.640],
  ["M9", 608.500, 374.640],
  ["M9", 608.500, 378.640],
]
