# bump feed points of the top's grid, written by flow/mtr_top/grid.tcl into build/mtr_top/power_sources.toml and copied here
[power.sources]
VDD = [["M9", 25.560, 25.160], ["M9", 25.560, 27.160], ["M9", 25.560, 29.160], ["M9", 25.560, 31.160], ["M9", 25.560, 33.160], ["M9", 25.560, 35.160], ["M9", 25.560, 119.160], ["M9", 25.560, 121.160], ["M9", 25.560, 123.160], ["M9", 25.560, 125.160], ["M9", 25.560, 127.160], ["M9", 25.560, 129.160], ["M9", 25.560, 131.160], ["M9", 25.560, 133.160], ["M9", 25.560, 135.160], ["M9", 25.560, 219.160], ["M9", 25.560, 221.160], ["M9", 25.560, 223.160], ["M9", 25.560, 225.160], ["M9", 25.560, 227.160], ["M9", 25.560, 229.160], ["M9", 25.560, 231.160], ["M9", 25.560, 233.160], ["M9", 25.560, 235.160], ["M9", 25.560, 319.160], ["M9", 25.560, 321.160], ["M9", 25.560, 323.160], ["M9", 25.560, 325.160], ["M9", 25.560, 327.160], ["M9", 25.560, 329.160], ["M9", 25.560, 331.160], ["M9", 25.560, 333.160], ["M9", 25.560, 335.160], ["M9", 75.560, 69.160], ["M9", 75.560, 71.160], ["M9", 75.560, 73.160], ["M9", 75.560, 75.160], ["M9", 75.560, 77.160], ["M9", 75.560, 79.160], ["M9", 75.560, 81.160], ["M9", 75.560, 83.160], ["M9", 75.560, 85.160], ["M9", 75.560, 169.160], ["M9", 75.560, 171.160], ["M9", 75.560, 173.160], ["M9", 75.560, 175.160], ["M9", 75.560, 177.160], ["M9", 75.560, 179.160], ["M9", 75.560, 181.160], ["M9", 75.560, 183.160], ["M9", 75.560, 185.160], ["M9", 75.560, 269.160], ["M9", 75.560, 271.160], ["M9", 75.560, 273.160], ["M9", 75.560, 275.160], ["M9", 75.560, 277.160], ["M9", 75.560, 279.160], ["M9", 75.560, 281.160], ["M9", 75.560, 283.160], ["M9", 75.560, 285.160], ["M9", 75.560, 369.160], ["M9", 75.560, 371.160], ["M9", 75.560, 373.160], ["M9", 75.560, 375.160], ["M9", 75.560, 377.160], ["M9", 75.560, 379.160], ["M9", 75.560, 381.160], ["M9", 75.560, 383.160], ["M9", 75.560, 385.160], ["M9", 125.560, 25.160], ["M9", 125.560, 27.160], ["M9", 125.560, 29.160], ["M9", 125.560, 31.160], ["M9", 125.560, 33.160], ["M9", 125.560, 35.160], ["M9", 125.560, 119.160], ["M9", 125.560, 121.160], ["M9", 125.560, 123.160], ["M9", 125.560, 125.160], ["M9", 125.560, 127.160], ["M9", 125.560, 129.160], ["M9", 125.560, 131.160], ["M9", 125.560, 133.160], ["M9", 125.560, 135.160], ["M9", 125.560, 219.160], ["M9", 125.560, 221.160], ["M9", 125.560, 223.160], ["M9", 125.560, 225.160], ["M9", 125.560, 227.160], ["M9", 125.560, 229.160], ["M9", 125.560, 231.160], ["M9", 125.560, 233.160], ["M9", 125.560, 235.160], ["M9", 125.560, 319.160], ["M9", 125.560, 321.160], ["M9", 125.560, 323.160], ["M9", 125.560, 325.160], ["M9", 125.560, 327.160], ["M9", 125.560, 329.160], ["M9", 125.560, 331.160], ["M9", 125.560, 333.160], ["M9", 125.560, 335.160], ["M9", 175.560, 69.160], ["M9", 175.560, 71.160], ["M9", 175.560, 73.160], ["M9", 175.560, 75.160], ["M9", 175.560, 77.160], ["M9", 175.560, 79.160], ["M9", 175.560, 81.160], ["M9", 175.560, 83.160], ["M9", 175.560, 85.160], ["M9", 175.560, 169.160], ["M9", 175.560, 171.160], ["M9", 175.560, 173.160], ["M9", 175.560, 175.160], ["M9", 175.560, 177.160], ["M9", 175.560, 179.160], ["M9", 175.560, 181.160], ["M9", 175.560, 183.160], ["M9", 175.560, 185.160], ["M9", 175.560, 269.160], ["M9", 175.560, 271.160], ["M9", 175.560, 273.160], ["M9", 175.560, 275.160], ["M9", 175.560, 277.160], ["M9", 175.560, 279.160], ["M9", 175.560, 281.160], ["M9", 175.560, 283.160], ["M9", 175.560, 285.160], ["M9", 175.560, 369.160], ["M9", 175.560, 371.160], ["M9", 175.560, 373.160], ["M9", 175.560, 375.160], ["M9", 175.560, 377.160], ["M9", 175.560, 379.160], ["M9", 175.560, 381.160], ["M9", 175.560, 383.160], ["M9", 175.560, 385.160], ["M9", 225.560, 25.160], ["M9", 225.560, 27.160], ["M9", 225.560, 29.160], ["M9", 225.560, 31.160], ["M9", 225.560, 33.160], ["M9", 225.560, 35.160], ["M9", 225.560, 119.160], ["M9", 225.560, 121.160], ["M9", 225.560, 123.160], ["M9", 225.560, 125.160], ["M9", 225.560, 127.160], ["M9", 225.560, 129.160], ["M9", 225.560, 131.160], ["M9", 225.560, 133.160], ["M9", 225.560, 135.160], ["M9", 225.560, 219.160], ["M9", 225.560, 221.160], ["M9", 225.560, 223.160], ["M9", 225.560, 225.160], ["M9", 225.560, 227.160], ["M9", 225.560, 229.160], ["M9", 225.560, 231.160], ["M9", 225.560, 233.160], ["M9", 225.560, 235.160], ["M9", 225.560, 319.160], ["M9", 225.560, 321.160], ["M9", 225.560, 323.160], ["M9", 225.560, 325.160], ["M9", 225.560, 327.160], ["M9", 225.560, 329.160], ["M9", 225.560, 331.160], ["M9", 225.560, 333.160], ["M9", 225.560, 335.160], ["M9", 275.560, 69.160], ["M9", 275.560, 71.160], ["M9", 275.560, 73.160], ["M9", 275.560, 75.160], ["M9", 275.560, 77.160], ["M9", 275.560, 79.160], ["M9", 275.560, 81.160], ["M9", 275.560, 83.160], ["M9", 275.560, 85.160], ["M9", 325.560, 25.160], ["M9", 325.560, 27.160], ["M9", 325.560, 29.160], ["M9", 325.560, 31.160], ["M9", 325.560, 33.160], ["M9", 325.560, 35.160], ["M9", 325.560, 119.160], ["M9", 325.560, 121.160], ["M9", 325.560, 123.160], ["M9", 325.560, 125.160], ["M9", 325.560, 127.160], ["M9", 325.560, 129.160], ["M9", 325.560, 131.160], ["M9", 325.560, 133.160], ["M9", 325.560, 135.160], ["M9", 375.560, 69.160], ["M9", 375.560, 71.160], ["M9", 375.560, 73.160], ["M9", 375.560, 75.160], ["M9", 375.560, 77.160], ["M9", 375.560, 79.160], ["M9", 375.560, 81.160], ["M9", 375.560, 83.160], ["M9", 375.560, 85.160], ["M9", 425.560, 25.160], ["M9", 425.560, 27.160], ["M9", 425.560, 29.160], ["M9", 425.560, 31.160], ["M9", 425.560, 33.160], ["M9", 425.560, 35.160], ["M9", 425.560, 119.160], ["M9", 425.560, 121.160], ["M9", 425.560, 123.160], ["M9", 425.560, 125.160], ["M9", 425.560, 127.160], ["M9", 425.560, 129.160], ["M9", 425.560, 131.160], ["M9", 425.560, 133.160], ["M9", 425.560, 135.160], ["M9", 475.560, 69.160], ["M9", 475.560, 71.160], ["M9", 475.560, 73.160], ["M9", 475.560, 75.160], ["M9", 475.560, 77.160], ["M9", 475.560, 79.160], ["M9", 475.560, 81.160], ["M9", 475.560, 83.160], ["M9", 475.560, 85.160], ["M9", 525.560, 25.160], ["M9", 525.560, 27.160], ["M9", 525.560, 29.160], ["M9", 525.560, 31.160], ["M9", 525.560, 33.160], ["M9", 525.560, 35.160], ["M9", 525.560, 119.160], ["M9", 525.560, 121.160], ["M9", 525.560, 123.160], ["M9", 525.560, 125.160], ["M9", 525.560, 127.160], ["M9", 525.560, 129.160], ["M9", 525.560, 131.160], ["M9", 525.560, 133.160], ["M9", 525.560, 135.160]]
VSS = [["M9", 28.760, 69.160], ["M9", 28.760, 71.160], ["M9", 28.760, 73.160], ["M9", 28.760, 75.160], ["M9", 28.760, 77.160], ["M9", 28.760, 79.160], ["M9", 28.760, 81.160], ["M9", 28.760, 83.160], ["M9", 28.760, 85.160], ["M9", 28.760, 169.160], ["M9", 28.760, 171.160], ["M9", 28.760, 173.160], ["M9", 28.760, 175.160], ["M9", 28.760, 177.160], ["M9", 28.760, 179.160], ["M9", 28.760, 181.160], ["M9", 28.760, 183.160], ["M9", 28.760, 185.160], ["M9", 28.760, 269.160], ["M9", 28.760, 271.160], ["M9", 28.760, 273.160], ["M9", 28.760, 275.160], ["M9", 28.760, 277.160], ["M9", 28.760, 279.160], ["M9", 28.760, 281.160], ["M9", 28.760, 283.160], ["M9", 28.760, 285.160], ["M9", 28.760, 369.160], ["M9", 28.760, 371.160], ["M9", 28.760, 373.160], ["M9", 28.760, 375.160], ["M9", 28.760, 377.160], ["M9", 28.760, 379.160], ["M9", 28.760, 381.160], ["M9", 28.760, 383.160], ["M9", 28.760, 385.160], ["M9", 78.760, 119.160], ["M9", 78.760, 121.160], ["M9", 78.760, 123.160], ["M9", 78.760, 125.160], ["M9", 78.760, 127.160], ["M9", 78.760, 129.160], ["M9", 78.760, 131.160], ["M9", 78.760, 133.160], ["M9", 78.760, 135.160], ["M9", 78.760, 219.160], ["M9", 78.760, 221.160], ["M9", 78.760, 223.160], ["M9", 78.760, 225.160], ["M9", 78.760, 227.160], ["M9", 78.760, 229.160], ["M9", 78.760, 231.160], ["M9", 78.760, 233.160], ["M9", 78.760, 235.160], ["M9", 78.760, 319.160], ["M9", 78.760, 321.160], ["M9", 78.760, 323.160], ["M9", 78.760, 325.160], ["M9", 78.760, 327.160], ["M9", 78.760, 329.160], ["M9", 78.760, 331.160], ["M9", 78.760, 333.160], ["M9", 78.760, 335.160], ["M9", 78.760, 419.160], ["M9", 78.760, 421.160], ["M9", 78.760, 423.160], ["M9", 78.760, 425.160], ["M9", 78.760, 427.160], ["M9", 78.760, 429.160], ["M9", 128.760, 69.160], ["M9", 128.760, 71.160], ["M9", 128.760, 73.160], ["M9", 128.760, 75.160], ["M9", 128.760, 77.160], ["M9", 128.760, 79.160], ["M9", 128.760, 81.160], ["M9", 128.760, 83.160], ["M9", 128.760, 85.160], ["M9", 128.760, 169.160], ["M9", 128.760, 171.160], ["M9", 128.760, 173.160], ["M9", 128.760, 175.160], ["M9", 128.760, 177.160], ["M9", 128.760, 179.160], ["M9", 128.760, 181.160], ["M9", 128.760, 183.160], ["M9", 128.760, 185.160], ["M9", 128.760, 269.160], ["M9", 128.760, 271.160], ["M9", 128.760, 273.160], ["M9", 128.760, 275.160], ["M9", 128.760, 277.160], ["M9", 128.760, 279.160], ["M9", 128.760, 281.160], ["M9", 128.760, 283.160], ["M9", 128.760, 285.160], ["M9", 128.760, 369.160], ["M9", 128.760, 371.160], ["M9", 128.760, 373.160], ["M9", 128.760, 375.160], ["M9", 128.760, 377.160], ["M9", 128.760, 379.160], ["M9", 128.760, 381.160], ["M9", 128.760, 383.160], ["M9", 128.760, 385.160], ["M9", 178.760, 119.160], ["M9", 178.760, 121.160], ["M9", 178.760, 123.160], ["M9", 178.760, 125.160], ["M9", 178.760, 127.160], ["M9", 178.760, 129.160], ["M9", 178.760, 131.160], ["M9", 178.760, 133.160], ["M9", 178.760, 135.160], ["M9", 178.760, 219.160], ["M9", 178.760, 221.160], ["M9", 178.760, 223.160], ["M9", 178.760, 225.160], ["M9", 178.760, 227.160], ["M9", 178.760, 229.160], ["M9", 178.760, 231.160], ["M9", 178.760, 233.160], ["M9", 178.760, 235.160], ["M9", 178.760, 319.160], ["M9", 178.760, 321.160], ["M9", 178.760, 323.160], ["M9", 178.760, 325.160], ["M9", 178.760, 327.160], ["M9", 178.760, 329.160], ["M9", 178.760, 331.160], ["M9", 178.760, 333.160], ["M9", 178.760, 335.160], ["M9", 178.760, 419.160], ["M9", 178.760, 421.160], ["M9", 178.760, 423.160], ["M9", 178.760, 425.160], ["M9", 178.760, 427.160], ["M9", 178.760, 429.160], ["M9", 228.760, 69.160], ["M9", 228.760, 71.160], ["M9", 228.760, 73.160], ["M9", 228.760, 75.160], ["M9", 228.760, 77.160], ["M9", 228.760, 79.160], ["M9", 228.760, 81.160], ["M9", 228.760, 83.160], ["M9", 228.760, 85.160], ["M9", 228.760, 169.160], ["M9", 228.760, 171.160], ["M9", 228.760, 173.160], ["M9", 228.760, 175.160], ["M9", 228.760, 177.160], ["M9", 228.760, 179.160], ["M9", 228.760, 181.160], ["M9", 228.760, 183.160], ["M9", 228.760, 185.160], ["M9", 228.760, 269.160], ["M9", 228.760, 271.160], ["M9", 228.760, 273.160], ["M9", 228.760, 275.160], ["M9", 228.760, 277.160], ["M9", 228.760, 279.160], ["M9", 228.760, 281.160], ["M9", 228.760, 283.160], ["M9", 228.760, 285.160], ["M9", 228.760, 369.160], ["M9", 228.760, 371.160], ["M9", 228.760, 373.160], ["M9", 228.760, 375.160], ["M9", 228.760, 377.160], ["M9", 228.760, 379.160], ["M9", 228.760, 381.160], ["M9", 228.760, 383.160], ["M9", 228.760, 385.160], ["M9", 278.760, 119.160], ["M9", 278.760, 121.160], ["M9", 278.760, 123.160], ["M9", 278.760, 125.160], ["M9", 278.760, 127.160], ["M9", 278.760, 129.160], ["M9", 278.760, 131.160], ["M9", 278.760, 133.160], ["M9", 278.760, 135.160], ["M9", 328.760, 69.160], ["M9", 328.760, 71.160], ["M9", 328.760, 73.160], ["M9", 328.760, 75.160], ["M9", 328.760, 77.160], ["M9", 328.760, 79.160], ["M9", 328.760, 81.160], ["M9", 328.760, 83.160], ["M9", 328.760, 85.160], ["M9", 328.760, 169.160], ["M9", 328.760, 171.160], ["M9", 328.760, 173.160], ["M9", 328.760, 175.160], ["M9", 328.760, 177.160], ["M9", 328.760, 179.160], ["M9", 378.760, 119.160], ["M9", 378.760, 121.160], ["M9", 378.760, 123.160], ["M9", 378.760, 125.160], ["M9", 378.760, 127.160], ["M9", 378.760, 129.160], ["M9", 378.760, 131.160], ["M9", 378.760, 133.160], ["M9", 378.760, 135.160], ["M9", 428.760, 69.160], ["M9", 428.760, 71.160], ["M9", 428.760, 73.160], ["M9", 428.760, 75.160], ["M9", 428.760, 77.160], ["M9", 428.760, 79.160], ["M9", 428.760, 81.160], ["M9", 428.760, 83.160], ["M9", 428.760, 85.160], ["M9", 428.760, 169.160], ["M9", 428.760, 171.160], ["M9", 428.760, 173.160], ["M9", 428.760, 175.160], ["M9", 428.760, 177.160], ["M9", 428.760, 179.160], ["M9", 478.760, 119.160], ["M9", 478.760, 121.160], ["M9", 478.760, 123.160], ["M9", 478.760, 125.160], ["M9", 478.760, 127.160], ["M9", 478.760, 129.160], ["M9", 478.760, 131.160], ["M9", 478.760, 133.160], ["M9", 478.760, 135.160], ["M9", 528.760, 69.160], ["M9", 528.760, 71.160], ["M9", 528.760, 73.160], ["M9", 528.760, 75.160], ["M9", 528.760, 77.160], ["M9", 528.760, 79.160], ["M9", 528.760, 81.160], ["M9", 528.760, 83.160], ["M9", 528.760, 85.160], ["M9", 528.760, 169.160], ["M9", 528.760, 171.160], ["M9", 528.760, 173.160], ["M9", 528.760, 175.160], ["M9", 528.760, 177.160], ["M9", 528.760, 179.160]]
