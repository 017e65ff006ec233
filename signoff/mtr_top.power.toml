# bump feed points of the top's grid, written by flow/mtr_top/grid.tcl and copied by make top-power-sources
[power.sources]
VDD = [["M9", 31.890, 19.160], ["M9", 31.890, 21.160], ["M9", 31.890, 23.160], ["M9", 31.890, 25.160], ["M9", 31.890, 27.160], ["M9", 31.890, 29.160], ["M9", 31.890, 31.160], ["M9", 31.890, 33.160], ["M9", 31.890, 35.160], ["M9", 25.640, 19.160], ["M9", 25.640, 21.160], ["M9", 25.640, 23.160], ["M9", 25.640, 25.160], ["M9", 25.640, 27.160], ["M9", 25.640, 29.160], ["M9", 25.640, 31.160], ["M9", 25.640, 33.160], ["M9", 25.640, 35.160], ["M9", 19.390, 19.160], ["M9", 19.390, 21.160], ["M9", 19.390, 23.160], ["M9", 19.390, 25.160], ["M9", 19.390, 27.160], ["M9", 19.390, 29.160], ["M9", 19.390, 31.160], ["M9", 19.390, 33.160], ["M9", 19.390, 35.160], ["M9", 31.890, 119.160], ["M9", 31.890, 121.160], ["M9", 31.890, 123.160], ["M9", 31.890, 125.160], ["M9", 31.890, 127.160], ["M9", 31.890, 129.160], ["M9", 31.890, 131.160], ["M9", 31.890, 133.160], ["M9", 31.890, 135.160], ["M9", 25.640, 119.160], ["M9", 25.640, 121.160], ["M9", 25.640, 123.160], ["M9", 25.640, 125.160], ["M9", 25.640, 127.160], ["M9", 25.640, 129.160], ["M9", 25.640, 131.160], ["M9", 25.640, 133.160], ["M9", 25.640, 135.160], ["M9", 19.390, 119.160], ["M9", 19.390, 121.160], ["M9", 19.390, 123.160], ["M9", 19.390, 125.160], ["M9", 19.390, 127.160], ["M9", 19.390, 129.160], ["M9", 19.390, 131.160], ["M9", 19.390, 133.160], ["M9", 19.390, 135.160], ["M9", 31.890, 219.160], ["M9", 31.890, 221.160], ["M9", 31.890, 223.160], ["M9", 31.890, 225.160], ["M9", 31.890, 227.160], ["M9", 31.890, 229.160], ["M9", 31.890, 231.160], ["M9", 31.890, 233.160], ["M9", 31.890, 235.160], ["M9", 25.640, 219.160], ["M9", 25.640, 221.160], ["M9", 25.640, 223.160], ["M9", 25.640, 225.160], ["M9", 25.640, 227.160], ["M9", 25.640, 229.160], ["M9", 25.640, 231.160], ["M9", 25.640, 233.160], ["M9", 25.640, 235.160], ["M9", 19.390, 219.160], ["M9", 19.390, 221.160], ["M9", 19.390, 223.160], ["M9", 19.390, 225.160], ["M9", 19.390, 227.160], ["M9", 19.390, 229.160], ["M9", 19.390, 231.160], ["M9", 19.390, 233.160], ["M9", 19.390, 235.160], ["M9", 31.890, 319.160], ["M9", 31.890, 321.160], ["M9", 31.890, 323.160], ["M9", 31.890, 325.160], ["M9", 31.890, 327.160], ["M9", 31.890, 329.160], ["M9", 31.890, 331.160], ["M9", 31.890, 333.160], ["M9", 31.890, 335.160], ["M9", 25.640, 319.160], ["M9", 25.640, 321.160], ["M9", 25.640, 323.160], ["M9", 25.640, 325.160], ["M9", 25.640, 327.160], ["M9", 25.640, 329.160], ["M9", 25.640, 331.160], ["M9", 25.640, 333.160], ["M9", 25.640, 335.160], ["M9", 19.390, 319.160], ["M9", 19.390, 321.160], ["M9", 19.390, 323.160], ["M9", 19.390, 325.160], ["M9", 19.390, 327.160], ["M9", 19.390, 329.160], ["M9", 19.390, 331.160], ["M9", 19.390, 333.160], ["M9", 19.390, 335.160], ["M9", 31.890, 419.160], ["M9", 31.890, 421.160], ["M9", 31.890, 423.160], ["M9", 31.890, 425.160], ["M9", 31.890, 427.160], ["M9", 31.890, 429.160], ["M9", 31.890, 431.160], ["M9", 31.890, 433.160], ["M9", 31.890, 435.160], ["M9", 25.640, 419.160], ["M9", 25.640, 421.160], ["M9", 25.640, 423.160], ["M9", 25.640, 425.160], ["M9", 25.640, 427.160], ["M9", 25.640, 429.160], ["M9", 25.640, 431.160], ["M9", 25.640, 433.160], ["M9", 25.640, 435.160], ["M9", 19.390, 419.160], ["M9", 19.390, 421.160], ["M9", 19.390, 423.160], ["M9", 19.390, 425.160], ["M9", 19.390, 427.160], ["M9", 19.390, 429.160], ["M9", 19.390, 431.160], ["M9", 19.390, 433.160], ["M9", 19.390, 435.160], ["M9", 81.890, 69.160], ["M9", 81.890, 71.160], ["M9", 81.890, 73.160], ["M9", 81.890, 75.160], ["M9", 81.890, 77.160], ["M9", 81.890, 79.160], ["M9", 81.890, 81.160], ["M9", 81.890, 83.160], ["M9", 81.890, 85.160], ["M9", 75.640, 69.160], ["M9", 75.640, 71.160], ["M9", 75.640, 73.160], ["M9", 75.640, 75.160], ["M9", 75.640, 77.160], ["M9", 75.640, 79.160], ["M9", 75.640, 81.160], ["M9", 75.640, 83.160], ["M9", 75.640, 85.160], ["M9", 69.390, 69.160], ["M9", 69.390, 71.160], ["M9", 69.390, 73.160], ["M9", 69.390, 75.160], ["M9", 69.390, 77.160], ["M9", 69.390, 79.160], ["M9", 69.390, 81.160], ["M9", 69.390, 83.160], ["M9", 69.390, 85.160], ["M9", 81.890, 169.160], ["M9", 81.890, 171.160], ["M9", 81.890, 173.160], ["M9", 81.890, 175.160], ["M9", 81.890, 177.160], ["M9", 81.890, 179.160], ["M9", 81.890, 181.160], ["M9", 81.890, 183.160], ["M9", 81.890, 185.160], ["M9", 75.640, 169.160], ["M9", 75.640, 171.160], ["M9", 75.640, 173.160], ["M9", 75.640, 175.160], ["M9", 75.640, 177.160], ["M9", 75.640, 179.160], ["M9", 75.640, 181.160], ["M9", 75.640, 183.160], ["M9", 75.640, 185.160], ["M9", 69.390, 169.160], ["M9", 69.390, 171.160], ["M9", 69.390, 173.160], ["M9", 69.390, 175.160], ["M9", 69.390, 177.160], ["M9", 69.390, 179.160], ["M9", 69.390, 181.160], ["M9", 69.390, 183.160], ["M9", 69.390, 185.160], ["M9", 81.890, 269.160], ["M9", 81.890, 271.160], ["M9", 81.890, 273.160], ["M9", 81.890, 275.160], ["M9", 81.890, 277.160], ["M9", 81.890, 279.160], ["M9", 81.890, 281.160], ["M9", 81.890, 283.160], ["M9", 81.890, 285.160], ["M9", 75.640, 269.160], ["M9", 75.640, 271.160], ["M9", 75.640, 273.160], ["M9", 75.640, 275.160], ["M9", 75.640, 277.160], ["M9", 75.640, 279.160], ["M9", 75.640, 281.160], ["M9", 75.640, 283.160], ["M9", 75.640, 285.160], ["M9", 69.390, 269.160], ["M9", 69.390, 271.160], ["M9", 69.390, 273.160], ["M9", 69.390, 275.160], ["M9", 69.390, 277.160], ["M9", 69.390, 279.160], ["M9", 69.390, 281.160], ["M9", 69.390, 283.160], ["M9", 69.390, 285.160], ["M9", 81.890, 369.160], ["M9", 81.890, 371.160], ["M9", 81.890, 373.160], ["M9", 81.890, 375.160], ["M9", 81.890, 377.160], ["M9", 81.890, 379.160], ["M9", 81.890, 381.160], ["M9", 81.890, 383.160], ["M9", 81.890, 385.160], ["M9", 75.640, 369.160], ["M9", 75.640, 371.160], ["M9", 75.640, 373.160], ["M9", 75.640, 375.160], ["M9", 75.640, 377.160], ["M9", 75.640, 379.160], ["M9", 75.640, 381.160], ["M9", 75.640, 383.160], ["M9", 75.640, 385.160], ["M9", 69.390, 369.160], ["M9", 69.390, 371.160], ["M9", 69.390, 373.160], ["M9", 69.390, 375.160], ["M9", 69.390, 377.160], ["M9", 69.390, 379.160], ["M9", 69.390, 381.160], ["M9", 69.390, 383.160], ["M9", 69.390, 385.160], ["M9", 131.890, 19.160], ["M9", 131.890, 21.160], ["M9", 131.890, 23.160], ["M9", 131.890, 25.160], ["M9", 131.890, 27.160], ["M9", 131.890, 29.160], ["M9", 131.890, 31.160], ["M9", 131.890, 33.160], ["M9", 131.890, 35.160], ["M9", 125.640, 19.160], ["M9", 125.640, 21.160], ["M9", 125.640, 23.160], ["M9", 125.640, 25.160], ["M9", 125.640, 27.160], ["M9", 125.640, 29.160], ["M9", 125.640, 31.160], ["M9", 125.640, 33.160], ["M9", 125.640, 35.160], ["M9", 119.390, 19.160], ["M9", 119.390, 21.160], ["M9", 119.390, 23.160], ["M9", 119.390, 25.160], ["M9", 119.390, 27.160], ["M9", 119.390, 29.160], ["M9", 119.390, 31.160], ["M9", 119.390, 33.160], ["M9", 119.390, 35.160], ["M9", 131.890, 119.160], ["M9", 131.890, 121.160], ["M9", 131.890, 123.160], ["M9", 131.890, 125.160], ["M9", 131.890, 127.160], ["M9", 131.890, 129.160], ["M9", 131.890, 131.160], ["M9", 131.890, 133.160], ["M9", 131.890, 135.160], ["M9", 125.640, 119.160], ["M9", 125.640, 121.160], ["M9", 125.640, 123.160], ["M9", 125.640, 125.160], ["M9", 125.640, 127.160], ["M9", 125.640, 129.160], ["M9", 125.640, 131.160], ["M9", 125.640, 133.160], ["M9", 125.640, 135.160], ["M9", 119.390, 119.160], ["M9", 119.390, 121.160], ["M9", 119.390, 123.160], ["M9", 119.390, 125.160], ["M9", 119.390, 127.160], ["M9", 119.390, 129.160], ["M9", 119.390, 131.160], ["M9", 119.390, 133.160], ["M9", 119.390, 135.160], ["M9", 131.890, 219.160], ["M9", 131.890, 221.160], ["M9", 131.890, 223.160], ["M9", 131.890, 225.160], ["M9", 131.890, 227.160], ["M9", 131.890, 229.160], ["M9", 131.890, 231.160], ["M9", 131.890, 233.160], ["M9", 131.890, 235.160], ["M9", 125.640, 219.160], ["M9", 125.640, 221.160], ["M9", 125.640, 223.160], ["M9", 125.640, 225.160], ["M9", 125.640, 227.160], ["M9", 125.640, 229.160], ["M9", 125.640, 231.160], ["M9", 125.640, 233.160], ["M9", 125.640, 235.160], ["M9", 119.390, 219.160], ["M9", 119.390, 221.160], ["M9", 119.390, 223.160], ["M9", 119.390, 225.160], ["M9", 119.390, 227.160], ["M9", 119.390, 229.160], ["M9", 119.390, 231.160], ["M9", 119.390, 233.160], ["M9", 119.390, 235.160], ["M9", 131.890, 319.160], ["M9", 131.890, 321.160], ["M9", 131.890, 323.160], ["M9", 131.890, 325.160], ["M9", 131.890, 327.160], ["M9", 131.890, 329.160], ["M9", 131.890, 331.160], ["M9", 131.890, 333.160], ["M9", 131.890, 335.160], ["M9", 125.640, 319.160], ["M9", 125.640, 321.160], ["M9", 125.640, 323.160], ["M9", 125.640, 325.160], ["M9", 125.640, 327.160], ["M9", 125.640, 329.160], ["M9", 125.640, 331.160], ["M9", 125.640, 333.160], ["M9", 125.640, 335.160], ["M9", 119.390, 319.160], ["M9", 119.390, 321.160], ["M9", 119.390, 323.160], ["M9", 119.390, 325.160], ["M9", 119.390, 327.160], ["M9", 119.390, 329.160], ["M9", 119.390, 331.160], ["M9", 119.390, 333.160], ["M9", 119.390, 335.160], ["M9", 131.890, 419.160], ["M9", 131.890, 421.160], ["M9", 131.890, 423.160], ["M9", 131.890, 425.160], ["M9", 131.890, 427.160], ["M9", 131.890, 429.160], ["M9", 131.890, 431.160], ["M9", 131.890, 433.160], ["M9", 131.890, 435.160], ["M9", 125.640, 419.160], ["M9", 125.640, 421.160], ["M9", 125.640, 423.160], ["M9", 125.640, 425.160], ["M9", 125.640, 427.160], ["M9", 125.640, 429.160], ["M9", 125.640, 431.160], ["M9", 125.640, 433.160], ["M9", 125.640, 435.160], ["M9", 119.390, 419.160], ["M9", 119.390, 421.160], ["M9", 119.390, 423.160], ["M9", 119.390, 425.160], ["M9", 119.390, 427.160], ["M9", 119.390, 429.160], ["M9", 119.390, 431.160], ["M9", 119.390, 433.160], ["M9", 119.390, 435.160], ["M9", 181.890, 69.160], ["M9", 181.890, 71.160], ["M9", 181.890, 73.160], ["M9", 181.890, 75.160], ["M9", 181.890, 77.160], ["M9", 181.890, 79.160], ["M9", 181.890, 81.160], ["M9", 181.890, 83.160], ["M9", 181.890, 85.160], ["M9", 175.640, 69.160], ["M9", 175.640, 71.160], ["M9", 175.640, 73.160], ["M9", 175.640, 75.160], ["M9", 175.640, 77.160], ["M9", 175.640, 79.160], ["M9", 175.640, 81.160], ["M9", 175.640, 83.160], ["M9", 175.640, 85.160], ["M9", 169.390, 69.160], ["M9", 169.390, 71.160], ["M9", 169.390, 73.160], ["M9", 169.390, 75.160], ["M9", 169.390, 77.160], ["M9", 169.390, 79.160], ["M9", 169.390, 81.160], ["M9", 169.390, 83.160], ["M9", 169.390, 85.160], ["M9", 181.890, 169.160], ["M9", 181.890, 171.160], ["M9", 181.890, 173.160], ["M9", 181.890, 175.160], ["M9", 181.890, 177.160], ["M9", 181.890, 179.160], ["M9", 181.890, 181.160], ["M9", 181.890, 183.160], ["M9", 181.890, 185.160], ["M9", 175.640, 169.160], ["M9", 175.640, 171.160], ["M9", 175.640, 173.160], ["M9", 175.640, 175.160], ["M9", 175.640, 177.160], ["M9", 175.640, 179.160], ["M9", 175.640, 181.160], ["M9", 175.640, 183.160], ["M9", 175.640, 185.160], ["M9", 169.390, 169.160], ["M9", 169.390, 171.160], ["M9", 169.390, 173.160], ["M9", 169.390, 175.160], ["M9", 169.390, 177.160], ["M9", 169.390, 179.160], ["M9", 169.390, 181.160], ["M9", 169.390, 183.160], ["M9", 169.390, 185.160], ["M9", 181.890, 269.160], ["M9", 181.890, 271.160], ["M9", 181.890, 273.160], ["M9", 181.890, 275.160], ["M9", 181.890, 277.160], ["M9", 181.890, 279.160], ["M9", 181.890, 281.160], ["M9", 181.890, 283.160], ["M9", 181.890, 285.160], ["M9", 175.640, 269.160], ["M9", 175.640, 271.160], ["M9", 175.640, 273.160], ["M9", 175.640, 275.160], ["M9", 175.640, 277.160], ["M9", 175.640, 279.160], ["M9", 175.640, 281.160], ["M9", 175.640, 283.160], ["M9", 175.640, 285.160], ["M9", 169.390, 269.160], ["M9", 169.390, 271.160], ["M9", 169.390, 273.160], ["M9", 169.390, 275.160], ["M9", 169.390, 277.160], ["M9", 169.390, 279.160], ["M9", 169.390, 281.160], ["M9", 169.390, 283.160], ["M9", 169.390, 285.160], ["M9", 181.890, 369.160], ["M9", 181.890, 371.160], ["M9", 181.890, 373.160], ["M9", 181.890, 375.160], ["M9", 181.890, 377.160], ["M9", 181.890, 379.160], ["M9", 181.890, 381.160], ["M9", 181.890, 383.160], ["M9", 181.890, 385.160], ["M9", 175.640, 369.160], ["M9", 175.640, 371.160], ["M9", 175.640, 373.160], ["M9", 175.640, 375.160], ["M9", 175.640, 377.160], ["M9", 175.640, 379.160], ["M9", 175.640, 381.160], ["M9", 175.640, 383.160], ["M9", 175.640, 385.160], ["M9", 169.390, 369.160], ["M9", 169.390, 371.160], ["M9", 169.390, 373.160], ["M9", 169.390, 375.160], ["M9", 169.390, 377.160], ["M9", 169.390, 379.160], ["M9", 169.390, 381.160], ["M9", 169.390, 383.160], ["M9", 169.390, 385.160], ["M9", 231.890, 19.160], ["M9", 231.890, 21.160], ["M9", 231.890, 23.160], ["M9", 231.890, 25.160], ["M9", 231.890, 27.160], ["M9", 231.890, 29.160], ["M9", 231.890, 31.160], ["M9", 231.890, 33.160], ["M9", 231.890, 35.160], ["M9", 225.640, 19.160], ["M9", 225.640, 21.160], ["M9", 225.640, 23.160], ["M9", 225.640, 25.160], ["M9", 225.640, 27.160], ["M9", 225.640, 29.160], ["M9", 225.640, 31.160], ["M9", 225.640, 33.160], ["M9", 225.640, 35.160], ["M9", 219.390, 19.160], ["M9", 219.390, 21.160], ["M9", 219.390, 23.160], ["M9", 219.390, 25.160], ["M9", 219.390, 27.160], ["M9", 219.390, 29.160], ["M9", 219.390, 31.160], ["M9", 219.390, 33.160], ["M9", 219.390, 35.160], ["M9", 231.890, 119.160], ["M9", 231.890, 121.160], ["M9", 231.890, 123.160], ["M9", 231.890, 125.160], ["M9", 231.890, 127.160], ["M9", 231.890, 129.160], ["M9", 231.890, 131.160], ["M9", 231.890, 133.160], ["M9", 231.890, 135.160], ["M9", 225.640, 119.160], ["M9", 225.640, 121.160], ["M9", 225.640, 123.160], ["M9", 225.640, 125.160], ["M9", 225.640, 127.160], ["M9", 225.640, 129.160], ["M9", 225.640, 131.160], ["M9", 225.640, 133.160], ["M9", 225.640, 135.160], ["M9", 219.390, 119.160], ["M9", 219.390, 121.160], ["M9", 219.390, 123.160], ["M9", 219.390, 125.160], ["M9", 219.390, 127.160], ["M9", 219.390, 129.160], ["M9", 219.390, 131.160], ["M9", 219.390, 133.160], ["M9", 219.390, 135.160], ["M9", 231.890, 219.160], ["M9", 231.890, 221.160], ["M9", 231.890, 223.160], ["M9", 231.890, 225.160], ["M9", 231.890, 227.160], ["M9", 231.890, 229.160], ["M9", 231.890, 231.160], ["M9", 231.890, 233.160], ["M9", 231.890, 235.160], ["M9", 225.640, 219.160], ["M9", 225.640, 221.160], ["M9", 225.640, 223.160], ["M9", 225.640, 225.160], ["M9", 225.640, 227.160], ["M9", 225.640, 229.160], ["M9", 225.640, 231.160], ["M9", 225.640, 233.160], ["M9", 225.640, 235.160], ["M9", 219.390, 219.160], ["M9", 219.390, 221.160], ["M9", 219.390, 223.160], ["M9", 219.390, 225.160], ["M9", 219.390, 227.160], ["M9", 219.390, 229.160], ["M9", 219.390, 231.160], ["M9", 219.390, 233.160], ["M9", 219.390, 235.160], ["M9", 231.890, 319.160], ["M9", 231.890, 321.160], ["M9", 231.890, 323.160], ["M9", 231.890, 325.160], ["M9", 231.890, 327.160], ["M9", 231.890, 329.160], ["M9", 231.890, 331.160], ["M9", 231.890, 333.160], ["M9", 231.890, 335.160], ["M9", 225.640, 319.160], ["M9", 225.640, 321.160], ["M9", 225.640, 323.160], ["M9", 225.640, 325.160], ["M9", 225.640, 327.160], ["M9", 225.640, 329.160], ["M9", 225.640, 331.160], ["M9", 225.640, 333.160], ["M9", 225.640, 335.160], ["M9", 219.390, 319.160], ["M9", 219.390, 321.160], ["M9", 219.390, 323.160], ["M9", 219.390, 325.160], ["M9", 219.390, 327.160], ["M9", 219.390, 329.160], ["M9", 219.390, 331.160], ["M9", 219.390, 333.160], ["M9", 219.390, 335.160], ["M9", 231.890, 419.160], ["M9", 231.890, 421.160], ["M9", 231.890, 423.160], ["M9", 231.890, 425.160], ["M9", 231.890, 427.160], ["M9", 231.890, 429.160], ["M9", 231.890, 431.160], ["M9", 231.890, 433.160], ["M9", 231.890, 435.160], ["M9", 225.640, 419.160], ["M9", 225.640, 421.160], ["M9", 225.640, 423.160], ["M9", 225.640, 425.160], ["M9", 225.640, 427.160], ["M9", 225.640, 429.160], ["M9", 225.640, 431.160], ["M9", 225.640, 433.160], ["M9", 225.640, 435.160], ["M9", 219.390, 419.160], ["M9", 219.390, 421.160], ["M9", 219.390, 423.160], ["M9", 219.390, 425.160], ["M9", 219.390, 427.160], ["M9", 219.390, 429.160], ["M9", 219.390, 431.160], ["M9", 219.390, 433.160], ["M9", 219.390, 435.160], ["M9", 281.890, 69.160], ["M9", 281.890, 71.160], ["M9", 281.890, 73.160], ["M9", 281.890, 75.160], ["M9", 281.890, 77.160], ["M9", 281.890, 79.160], ["M9", 281.890, 81.160], ["M9", 281.890, 83.160], ["M9", 281.890, 85.160], ["M9", 275.640, 69.160], ["M9", 275.640, 71.160], ["M9", 275.640, 73.160], ["M9", 275.640, 75.160], ["M9", 275.640, 77.160], ["M9", 275.640, 79.160], ["M9", 275.640, 81.160], ["M9", 275.640, 83.160], ["M9", 275.640, 85.160], ["M9", 269.390, 69.160], ["M9", 269.390, 71.160], ["M9", 269.390, 73.160], ["M9", 269.390, 75.160], ["M9", 269.390, 77.160], ["M9", 269.390, 79.160], ["M9", 269.390, 81.160], ["M9", 269.390, 83.160], ["M9", 269.390, 85.160], ["M9", 281.890, 169.160], ["M9", 281.890, 171.160], ["M9", 281.890, 173.160], ["M9", 281.890, 175.160], ["M9", 281.890, 177.160], ["M9", 281.890, 179.160], ["M9", 281.890, 181.160], ["M9", 281.890, 183.160], ["M9", 281.890, 185.160], ["M9", 275.640, 169.160], ["M9", 275.640, 171.160], ["M9", 275.640, 173.160], ["M9", 275.640, 175.160], ["M9", 275.640, 177.160], ["M9", 275.640, 179.160], ["M9", 275.640, 181.160], ["M9", 275.640, 183.160], ["M9", 275.640, 185.160], ["M9", 269.390, 169.160], ["M9", 269.390, 171.160], ["M9", 269.390, 173.160], ["M9", 269.390, 175.160], ["M9", 269.390, 177.160], ["M9", 269.390, 179.160], ["M9", 269.390, 181.160], ["M9", 269.390, 183.160], ["M9", 269.390, 185.160], ["M9", 331.890, 19.160], ["M9", 331.890, 21.160], ["M9", 331.890, 23.160], ["M9", 331.890, 25.160], ["M9", 331.890, 27.160], ["M9", 331.890, 29.160], ["M9", 331.890, 31.160], ["M9", 331.890, 33.160], ["M9", 331.890, 35.160], ["M9", 325.640, 19.160], ["M9", 325.640, 21.160], ["M9", 325.640, 23.160], ["M9", 325.640, 25.160], ["M9", 325.640, 27.160], ["M9", 325.640, 29.160], ["M9", 325.640, 31.160], ["M9", 325.640, 33.160], ["M9", 325.640, 35.160], ["M9", 319.390, 19.160], ["M9", 319.390, 21.160], ["M9", 319.390, 23.160], ["M9", 319.390, 25.160], ["M9", 319.390, 27.160], ["M9", 319.390, 29.160], ["M9", 319.390, 31.160], ["M9", 319.390, 33.160], ["M9", 319.390, 35.160], ["M9", 331.890, 119.160], ["M9", 331.890, 121.160], ["M9", 331.890, 123.160], ["M9", 331.890, 125.160], ["M9", 331.890, 127.160], ["M9", 331.890, 129.160], ["M9", 331.890, 131.160], ["M9", 331.890, 133.160], ["M9", 331.890, 135.160], ["M9", 325.640, 119.160], ["M9", 325.640, 121.160], ["M9", 325.640, 123.160], ["M9", 325.640, 125.160], ["M9", 325.640, 127.160], ["M9", 325.640, 129.160], ["M9", 325.640, 131.160], ["M9", 325.640, 133.160], ["M9", 325.640, 135.160], ["M9", 319.390, 119.160], ["M9", 319.390, 121.160], ["M9", 319.390, 123.160], ["M9", 319.390, 125.160], ["M9", 319.390, 127.160], ["M9", 319.390, 129.160], ["M9", 319.390, 131.160], ["M9", 319.390, 133.160], ["M9", 319.390, 135.160], ["M9", 381.890, 69.160], ["M9", 381.890, 71.160], ["M9", 381.890, 73.160], ["M9", 381.890, 75.160], ["M9", 381.890, 77.160], ["M9", 381.890, 79.160], ["M9", 381.890, 81.160], ["M9", 381.890, 83.160], ["M9", 381.890, 85.160], ["M9", 375.640, 69.160], ["M9", 375.640, 71.160], ["M9", 375.640, 73.160], ["M9", 375.640, 75.160], ["M9", 375.640, 77.160], ["M9", 375.640, 79.160], ["M9", 375.640, 81.160], ["M9", 375.640, 83.160], ["M9", 375.640, 85.160], ["M9", 369.390, 69.160], ["M9", 369.390, 71.160], ["M9", 369.390, 73.160], ["M9", 369.390, 75.160], ["M9", 369.390, 77.160], ["M9", 369.390, 79.160], ["M9", 369.390, 81.160], ["M9", 369.390, 83.160], ["M9", 369.390, 85.160], ["M9", 381.890, 169.160], ["M9", 381.890, 171.160], ["M9", 381.890, 173.160], ["M9", 381.890, 175.160], ["M9", 381.890, 177.160], ["M9", 381.890, 179.160], ["M9", 381.890, 181.160], ["M9", 381.890, 183.160], ["M9", 381.890, 185.160], ["M9", 375.640, 169.160], ["M9", 375.640, 171.160], ["M9", 375.640, 173.160], ["M9", 375.640, 175.160], ["M9", 375.640, 177.160], ["M9", 375.640, 179.160], ["M9", 375.640, 181.160], ["M9", 375.640, 183.160], ["M9", 375.640, 185.160], ["M9", 369.390, 169.160], ["M9", 369.390, 171.160], ["M9", 369.390, 173.160], ["M9", 369.390, 175.160], ["M9", 369.390, 177.160], ["M9", 369.390, 179.160], ["M9", 369.390, 181.160], ["M9", 369.390, 183.160], ["M9", 369.390, 185.160], ["M9", 431.890, 19.160], ["M9", 431.890, 21.160], ["M9", 431.890, 23.160], ["M9", 431.890, 25.160], ["M9", 431.890, 27.160], ["M9", 431.890, 29.160], ["M9", 431.890, 31.160], ["M9", 431.890, 33.160], ["M9", 431.890, 35.160], ["M9", 425.640, 19.160], ["M9", 425.640, 21.160], ["M9", 425.640, 23.160], ["M9", 425.640, 25.160], ["M9", 425.640, 27.160], ["M9", 425.640, 29.160], ["M9", 425.640, 31.160], ["M9", 425.640, 33.160], ["M9", 425.640, 35.160], ["M9", 419.390, 19.160], ["M9", 419.390, 21.160], ["M9", 419.390, 23.160], ["M9", 419.390, 25.160], ["M9", 419.390, 27.160], ["M9", 419.390, 29.160], ["M9", 419.390, 31.160], ["M9", 419.390, 33.160], ["M9", 419.390, 35.160], ["M9", 431.890, 119.160], ["M9", 431.890, 121.160], ["M9", 431.890, 123.160], ["M9", 431.890, 125.160], ["M9", 431.890, 127.160], ["M9", 431.890, 129.160], ["M9", 431.890, 131.160], ["M9", 431.890, 133.160], ["M9", 431.890, 135.160], ["M9", 425.640, 119.160], ["M9", 425.640, 121.160], ["M9", 425.640, 123.160], ["M9", 425.640, 125.160], ["M9", 425.640, 127.160], ["M9", 425.640, 129.160], ["M9", 425.640, 131.160], ["M9", 425.640, 133.160], ["M9", 425.640, 135.160], ["M9", 419.390, 119.160], ["M9", 419.390, 121.160], ["M9", 419.390, 123.160], ["M9", 419.390, 125.160], ["M9", 419.390, 127.160], ["M9", 419.390, 129.160], ["M9", 419.390, 131.160], ["M9", 419.390, 133.160], ["M9", 419.390, 135.160], ["M9", 481.890, 69.160], ["M9", 481.890, 71.160], ["M9", 481.890, 73.160], ["M9", 481.890, 75.160], ["M9", 481.890, 77.160], ["M9", 481.890, 79.160], ["M9", 481.890, 81.160], ["M9", 481.890, 83.160], ["M9", 481.890, 85.160], ["M9", 475.640, 69.160], ["M9", 475.640, 71.160], ["M9", 475.640, 73.160], ["M9", 475.640, 75.160], ["M9", 475.640, 77.160], ["M9", 475.640, 79.160], ["M9", 475.640, 81.160], ["M9", 475.640, 83.160], ["M9", 475.640, 85.160], ["M9", 469.390, 69.160], ["M9", 469.390, 71.160], ["M9", 469.390, 73.160], ["M9", 469.390, 75.160], ["M9", 469.390, 77.160], ["M9", 469.390, 79.160], ["M9", 469.390, 81.160], ["M9", 469.390, 83.160], ["M9", 469.390, 85.160], ["M9", 481.890, 169.160], ["M9", 481.890, 171.160], ["M9", 481.890, 173.160], ["M9", 481.890, 175.160], ["M9", 481.890, 177.160], ["M9", 481.890, 179.160], ["M9", 481.890, 181.160], ["M9", 481.890, 183.160], ["M9", 481.890, 185.160], ["M9", 475.640, 169.160], ["M9", 475.640, 171.160], ["M9", 475.640, 173.160], ["M9", 475.640, 175.160], ["M9", 475.640, 177.160], ["M9", 475.640, 179.160], ["M9", 475.640, 181.160], ["M9", 475.640, 183.160], ["M9", 475.640, 185.160], ["M9", 469.390, 169.160], ["M9", 469.390, 171.160], ["M9", 469.390, 173.160], ["M9", 469.390, 175.160], ["M9", 469.390, 177.160], ["M9", 469.390, 179.160], ["M9", 469.390, 181.160], ["M9", 469.390, 183.160], ["M9", 469.390, 185.160], ["M9", 531.890, 19.160], ["M9", 531.890, 21.160], ["M9", 531.890, 23.160], ["M9", 531.890, 25.160], ["M9", 531.890, 27.160], ["M9", 531.890, 29.160], ["M9", 531.890, 31.160], ["M9", 531.890, 33.160], ["M9", 531.890, 35.160], ["M9", 525.640, 19.160], ["M9", 525.640, 21.160], ["M9", 525.640, 23.160], ["M9", 525.640, 25.160], ["M9", 525.640, 27.160], ["M9", 525.640, 29.160], ["M9", 525.640, 31.160], ["M9", 525.640, 33.160], ["M9", 525.640, 35.160], ["M9", 519.390, 19.160], ["M9", 519.390, 21.160], ["M9", 519.390, 23.160], ["M9", 519.390, 25.160], ["M9", 519.390, 27.160], ["M9", 519.390, 29.160], ["M9", 519.390, 31.160], ["M9", 519.390, 33.160], ["M9", 519.390, 35.160], ["M9", 531.890, 119.160], ["M9", 531.890, 121.160], ["M9", 531.890, 123.160], ["M9", 531.890, 125.160], ["M9", 531.890, 127.160], ["M9", 531.890, 129.160], ["M9", 531.890, 131.160], ["M9", 531.890, 133.160], ["M9", 531.890, 135.160], ["M9", 525.640, 119.160], ["M9", 525.640, 121.160], ["M9", 525.640, 123.160], ["M9", 525.640, 125.160], ["M9", 525.640, 127.160], ["M9", 525.640, 129.160], ["M9", 525.640, 131.160], ["M9", 525.640, 133.160], ["M9", 525.640, 135.160], ["M9", 519.390, 119.160], ["M9", 519.390, 121.160], ["M9", 519.390, 123.160], ["M9", 519.390, 125.160], ["M9", 519.390, 127.160], ["M9", 519.390, 129.160], ["M9", 519.390, 131.160], ["M9", 519.390, 133.160], ["M9", 519.390, 135.160]]
VSS = [["M9", 34.930, 69.160], ["M9", 34.930, 71.160], ["M9", 34.930, 73.160], ["M9", 34.930, 75.160], ["M9", 34.930, 77.160], ["M9", 34.930, 79.160], ["M9", 34.930, 81.160], ["M9", 34.930, 83.160], ["M9", 34.930, 85.160], ["M9", 28.680, 69.160], ["M9", 28.680, 71.160], ["M9", 28.680, 73.160], ["M9", 28.680, 75.160], ["M9", 28.680, 77.160], ["M9", 28.680, 79.160], ["M9", 28.680, 81.160], ["M9", 28.680, 83.160], ["M9", 28.680, 85.160], ["M9", 22.430, 69.160], ["M9", 22.430, 71.160], ["M9", 22.430, 73.160], ["M9", 22.430, 75.160], ["M9", 22.430, 77.160], ["M9", 22.430, 79.160], ["M9", 22.430, 81.160], ["M9", 22.430, 83.160], ["M9", 22.430, 85.160], ["M9", 34.930, 169.160], ["M9", 34.930, 171.160], ["M9", 34.930, 173.160], ["M9", 34.930, 175.160], ["M9", 34.930, 177.160], ["M9", 34.930, 179.160], ["M9", 34.930, 181.160], ["M9", 34.930, 183.160], ["M9", 34.930, 185.160], ["M9", 28.680, 169.160], ["M9", 28.680, 171.160], ["M9", 28.680, 173.160], ["M9", 28.680, 175.160], ["M9", 28.680, 177.160], ["M9", 28.680, 179.160], ["M9", 28.680, 181.160], ["M9", 28.680, 183.160], ["M9", 28.680, 185.160], ["M9", 22.430, 169.160], ["M9", 22.430, 171.160], ["M9", 22.430, 173.160], ["M9", 22.430, 175.160], ["M9", 22.430, 177.160], ["M9", 22.430, 179.160], ["M9", 22.430, 181.160], ["M9", 22.430, 183.160], ["M9", 22.430, 185.160], ["M9", 34.930, 269.160], ["M9", 34.930, 271.160], ["M9", 34.930, 273.160], ["M9", 34.930, 275.160], ["M9", 34.930, 277.160], ["M9", 34.930, 279.160], ["M9", 34.930, 281.160], ["M9", 34.930, 283.160], ["M9", 34.930, 285.160], ["M9", 28.680, 269.160], ["M9", 28.680, 271.160], ["M9", 28.680, 273.160], ["M9", 28.680, 275.160], ["M9", 28.680, 277.160], ["M9", 28.680, 279.160], ["M9", 28.680, 281.160], ["M9", 28.680, 283.160], ["M9", 28.680, 285.160], ["M9", 22.430, 269.160], ["M9", 22.430, 271.160], ["M9", 22.430, 273.160], ["M9", 22.430, 275.160], ["M9", 22.430, 277.160], ["M9", 22.430, 279.160], ["M9", 22.430, 281.160], ["M9", 22.430, 283.160], ["M9", 22.430, 285.160], ["M9", 34.930, 369.160], ["M9", 34.930, 371.160], ["M9", 34.930, 373.160], ["M9", 34.930, 375.160], ["M9", 34.930, 377.160], ["M9", 34.930, 379.160], ["M9", 34.930, 381.160], ["M9", 34.930, 383.160], ["M9", 34.930, 385.160], ["M9", 28.680, 369.160], ["M9", 28.680, 371.160], ["M9", 28.680, 373.160], ["M9", 28.680, 375.160], ["M9", 28.680, 377.160], ["M9", 28.680, 379.160], ["M9", 28.680, 381.160], ["M9", 28.680, 383.160], ["M9", 28.680, 385.160], ["M9", 22.430, 369.160], ["M9", 22.430, 371.160], ["M9", 22.430, 373.160], ["M9", 22.430, 375.160], ["M9", 22.430, 377.160], ["M9", 22.430, 379.160], ["M9", 22.430, 381.160], ["M9", 22.430, 383.160], ["M9", 22.430, 385.160], ["M9", 84.930, 19.160], ["M9", 84.930, 21.160], ["M9", 84.930, 23.160], ["M9", 84.930, 25.160], ["M9", 84.930, 27.160], ["M9", 84.930, 29.160], ["M9", 84.930, 31.160], ["M9", 84.930, 33.160], ["M9", 84.930, 35.160], ["M9", 78.680, 19.160], ["M9", 78.680, 21.160], ["M9", 78.680, 23.160], ["M9", 78.680, 25.160], ["M9", 78.680, 27.160], ["M9", 78.680, 29.160], ["M9", 78.680, 31.160], ["M9", 78.680, 33.160], ["M9", 78.680, 35.160], ["M9", 72.430, 19.160], ["M9", 72.430, 21.160], ["M9", 72.430, 23.160], ["M9", 72.430, 25.160], ["M9", 72.430, 27.160], ["M9", 72.430, 29.160], ["M9", 72.430, 31.160], ["M9", 72.430, 33.160], ["M9", 72.430, 35.160], ["M9", 84.930, 119.160], ["M9", 84.930, 121.160], ["M9", 84.930, 123.160], ["M9", 84.930, 125.160], ["M9", 84.930, 127.160], ["M9", 84.930, 129.160], ["M9", 84.930, 131.160], ["M9", 84.930, 133.160], ["M9", 84.930, 135.160], ["M9", 78.680, 119.160], ["M9", 78.680, 121.160], ["M9", 78.680, 123.160], ["M9", 78.680, 125.160], ["M9", 78.680, 127.160], ["M9", 78.680, 129.160], ["M9", 78.680, 131.160], ["M9", 78.680, 133.160], ["M9", 78.680, 135.160], ["M9", 72.430, 119.160], ["M9", 72.430, 121.160], ["M9", 72.430, 123.160], ["M9", 72.430, 125.160], ["M9", 72.430, 127.160], ["M9", 72.430, 129.160], ["M9", 72.430, 131.160], ["M9", 72.430, 133.160], ["M9", 72.430, 135.160], ["M9", 84.930, 219.160], ["M9", 84.930, 221.160], ["M9", 84.930, 223.160], ["M9", 84.930, 225.160], ["M9", 84.930, 227.160], ["M9", 84.930, 229.160], ["M9", 84.930, 231.160], ["M9", 84.930, 233.160], ["M9", 84.930, 235.160], ["M9", 78.680, 219.160], ["M9", 78.680, 221.160], ["M9", 78.680, 223.160], ["M9", 78.680, 225.160], ["M9", 78.680, 227.160], ["M9", 78.680, 229.160], ["M9", 78.680, 231.160], ["M9", 78.680, 233.160], ["M9", 78.680, 235.160], ["M9", 72.430, 219.160], ["M9", 72.430, 221.160], ["M9", 72.430, 223.160], ["M9", 72.430, 225.160], ["M9", 72.430, 227.160], ["M9", 72.430, 229.160], ["M9", 72.430, 231.160], ["M9", 72.430, 233.160], ["M9", 72.430, 235.160], ["M9", 84.930, 319.160], ["M9", 84.930, 321.160], ["M9", 84.930, 323.160], ["M9", 84.930, 325.160], ["M9", 84.930, 327.160], ["M9", 84.930, 329.160], ["M9", 84.930, 331.160], ["M9", 84.930, 333.160], ["M9", 84.930, 335.160], ["M9", 78.680, 319.160], ["M9", 78.680, 321.160], ["M9", 78.680, 323.160], ["M9", 78.680, 325.160], ["M9", 78.680, 327.160], ["M9", 78.680, 329.160], ["M9", 78.680, 331.160], ["M9", 78.680, 333.160], ["M9", 78.680, 335.160], ["M9", 72.430, 319.160], ["M9", 72.430, 321.160], ["M9", 72.430, 323.160], ["M9", 72.430, 325.160], ["M9", 72.430, 327.160], ["M9", 72.430, 329.160], ["M9", 72.430, 331.160], ["M9", 72.430, 333.160], ["M9", 72.430, 335.160], ["M9", 84.930, 419.160], ["M9", 84.930, 421.160], ["M9", 84.930, 423.160], ["M9", 84.930, 425.160], ["M9", 84.930, 427.160], ["M9", 84.930, 429.160], ["M9", 84.930, 431.160], ["M9", 84.930, 433.160], ["M9", 84.930, 435.160], ["M9", 78.680, 419.160], ["M9", 78.680, 421.160], ["M9", 78.680, 423.160], ["M9", 78.680, 425.160], ["M9", 78.680, 427.160], ["M9", 78.680, 429.160], ["M9", 78.680, 431.160], ["M9", 78.680, 433.160], ["M9", 78.680, 435.160], ["M9", 72.430, 419.160], ["M9", 72.430, 421.160], ["M9", 72.430, 423.160], ["M9", 72.430, 425.160], ["M9", 72.430, 427.160], ["M9", 72.430, 429.160], ["M9", 72.430, 431.160], ["M9", 72.430, 433.160], ["M9", 72.430, 435.160], ["M9", 134.930, 69.160], ["M9", 134.930, 71.160], ["M9", 134.930, 73.160], ["M9", 134.930, 75.160], ["M9", 134.930, 77.160], ["M9", 134.930, 79.160], ["M9", 134.930, 81.160], ["M9", 134.930, 83.160], ["M9", 134.930, 85.160], ["M9", 128.680, 69.160], ["M9", 128.680, 71.160], ["M9", 128.680, 73.160], ["M9", 128.680, 75.160], ["M9", 128.680, 77.160], ["M9", 128.680, 79.160], ["M9", 128.680, 81.160], ["M9", 128.680, 83.160], ["M9", 128.680, 85.160], ["M9", 122.430, 69.160], ["M9", 122.430, 71.160], ["M9", 122.430, 73.160], ["M9", 122.430, 75.160], ["M9", 122.430, 77.160], ["M9", 122.430, 79.160], ["M9", 122.430, 81.160], ["M9", 122.430, 83.160], ["M9", 122.430, 85.160], ["M9", 134.930, 169.160], ["M9", 134.930, 171.160], ["M9", 134.930, 173.160], ["M9", 134.930, 175.160], ["M9", 134.930, 177.160], ["M9", 134.930, 179.160], ["M9", 134.930, 181.160], ["M9", 134.930, 183.160], ["M9", 134.930, 185.160], ["M9", 128.680, 169.160], ["M9", 128.680, 171.160], ["M9", 128.680, 173.160], ["M9", 128.680, 175.160], ["M9", 128.680, 177.160], ["M9", 128.680, 179.160], ["M9", 128.680, 181.160], ["M9", 128.680, 183.160], ["M9", 128.680, 185.160], ["M9", 122.430, 169.160], ["M9", 122.430, 171.160], ["M9", 122.430, 173.160], ["M9", 122.430, 175.160], ["M9", 122.430, 177.160], ["M9", 122.430, 179.160], ["M9", 122.430, 181.160], ["M9", 122.430, 183.160], ["M9", 122.430, 185.160], ["M9", 134.930, 269.160], ["M9", 134.930, 271.160], ["M9", 134.930, 273.160], ["M9", 134.930, 275.160], ["M9", 134.930, 277.160], ["M9", 134.930, 279.160], ["M9", 134.930, 281.160], ["M9", 134.930, 283.160], ["M9", 134.930, 285.160], ["M9", 128.680, 269.160], ["M9", 128.680, 271.160], ["M9", 128.680, 273.160], ["M9", 128.680, 275.160], ["M9", 128.680, 277.160], ["M9", 128.680, 279.160], ["M9", 128.680, 281.160], ["M9", 128.680, 283.160], ["M9", 128.680, 285.160], ["M9", 122.430, 269.160], ["M9", 122.430, 271.160], ["M9", 122.430, 273.160], ["M9", 122.430, 275.160], ["M9", 122.430, 277.160], ["M9", 122.430, 279.160], ["M9", 122.430, 281.160], ["M9", 122.430, 283.160], ["M9", 122.430, 285.160], ["M9", 134.930, 369.160], ["M9", 134.930, 371.160], ["M9", 134.930, 373.160], ["M9", 134.930, 375.160], ["M9", 134.930, 377.160], ["M9", 134.930, 379.160], ["M9", 134.930, 381.160], ["M9", 134.930, 383.160], ["M9", 134.930, 385.160], ["M9", 128.680, 369.160], ["M9", 128.680, 371.160], ["M9", 128.680, 373.160], ["M9", 128.680, 375.160], ["M9", 128.680, 377.160], ["M9", 128.680, 379.160], ["M9", 128.680, 381.160], ["M9", 128.680, 383.160], ["M9", 128.680, 385.160], ["M9", 122.430, 369.160], ["M9", 122.430, 371.160], ["M9", 122.430, 373.160], ["M9", 122.430, 375.160], ["M9", 122.430, 377.160], ["M9", 122.430, 379.160], ["M9", 122.430, 381.160], ["M9", 122.430, 383.160], ["M9", 122.430, 385.160], ["M9", 184.930, 19.160], ["M9", 184.930, 21.160], ["M9", 184.930, 23.160], ["M9", 184.930, 25.160], ["M9", 184.930, 27.160], ["M9", 184.930, 29.160], ["M9", 184.930, 31.160], ["M9", 184.930, 33.160], ["M9", 184.930, 35.160], ["M9", 178.680, 19.160], ["M9", 178.680, 21.160], ["M9", 178.680, 23.160], ["M9", 178.680, 25.160], ["M9", 178.680, 27.160], ["M9", 178.680, 29.160], ["M9", 178.680, 31.160], ["M9", 178.680, 33.160], ["M9", 178.680, 35.160], ["M9", 172.430, 19.160], ["M9", 172.430, 21.160], ["M9", 172.430, 23.160], ["M9", 172.430, 25.160], ["M9", 172.430, 27.160], ["M9", 172.430, 29.160], ["M9", 172.430, 31.160], ["M9", 172.430, 33.160], ["M9", 172.430, 35.160], ["M9", 184.930, 119.160], ["M9", 184.930, 121.160], ["M9", 184.930, 123.160], ["M9", 184.930, 125.160], ["M9", 184.930, 127.160], ["M9", 184.930, 129.160], ["M9", 184.930, 131.160], ["M9", 184.930, 133.160], ["M9", 184.930, 135.160], ["M9", 178.680, 119.160], ["M9", 178.680, 121.160], ["M9", 178.680, 123.160], ["M9", 178.680, 125.160], ["M9", 178.680, 127.160], ["M9", 178.680, 129.160], ["M9", 178.680, 131.160], ["M9", 178.680, 133.160], ["M9", 178.680, 135.160], ["M9", 172.430, 119.160], ["M9", 172.430, 121.160], ["M9", 172.430, 123.160], ["M9", 172.430, 125.160], ["M9", 172.430, 127.160], ["M9", 172.430, 129.160], ["M9", 172.430, 131.160], ["M9", 172.430, 133.160], ["M9", 172.430, 135.160], ["M9", 184.930, 219.160], ["M9", 184.930, 221.160], ["M9", 184.930, 223.160], ["M9", 184.930, 225.160], ["M9", 184.930, 227.160], ["M9", 184.930, 229.160], ["M9", 184.930, 231.160], ["M9", 184.930, 233.160], ["M9", 184.930, 235.160], ["M9", 178.680, 219.160], ["M9", 178.680, 221.160], ["M9", 178.680, 223.160], ["M9", 178.680, 225.160], ["M9", 178.680, 227.160], ["M9", 178.680, 229.160], ["M9", 178.680, 231.160], ["M9", 178.680, 233.160], ["M9", 178.680, 235.160], ["M9", 172.430, 219.160], ["M9", 172.430, 221.160], ["M9", 172.430, 223.160], ["M9", 172.430, 225.160], ["M9", 172.430, 227.160], ["M9", 172.430, 229.160], ["M9", 172.430, 231.160], ["M9", 172.430, 233.160], ["M9", 172.430, 235.160], ["M9", 184.930, 319.160], ["M9", 184.930, 321.160], ["M9", 184.930, 323.160], ["M9", 184.930, 325.160], ["M9", 184.930, 327.160], ["M9", 184.930, 329.160], ["M9", 184.930, 331.160], ["M9", 184.930, 333.160], ["M9", 184.930, 335.160], ["M9", 178.680, 319.160], ["M9", 178.680, 321.160], ["M9", 178.680, 323.160], ["M9", 178.680, 325.160], ["M9", 178.680, 327.160], ["M9", 178.680, 329.160], ["M9", 178.680, 331.160], ["M9", 178.680, 333.160], ["M9", 178.680, 335.160], ["M9", 172.430, 319.160], ["M9", 172.430, 321.160], ["M9", 172.430, 323.160], ["M9", 172.430, 325.160], ["M9", 172.430, 327.160], ["M9", 172.430, 329.160], ["M9", 172.430, 331.160], ["M9", 172.430, 333.160], ["M9", 172.430, 335.160], ["M9", 184.930, 419.160], ["M9", 184.930, 421.160], ["M9", 184.930, 423.160], ["M9", 184.930, 425.160], ["M9", 184.930, 427.160], ["M9", 184.930, 429.160], ["M9", 184.930, 431.160], ["M9", 184.930, 433.160], ["M9", 184.930, 435.160], ["M9", 178.680, 419.160], ["M9", 178.680, 421.160], ["M9", 178.680, 423.160], ["M9", 178.680, 425.160], ["M9", 178.680, 427.160], ["M9", 178.680, 429.160], ["M9", 178.680, 431.160], ["M9", 178.680, 433.160], ["M9", 178.680, 435.160], ["M9", 172.430, 419.160], ["M9", 172.430, 421.160], ["M9", 172.430, 423.160], ["M9", 172.430, 425.160], ["M9", 172.430, 427.160], ["M9", 172.430, 429.160], ["M9", 172.430, 431.160], ["M9", 172.430, 433.160], ["M9", 172.430, 435.160], ["M9", 234.930, 69.160], ["M9", 234.930, 71.160], ["M9", 234.930, 73.160], ["M9", 234.930, 75.160], ["M9", 234.930, 77.160], ["M9", 234.930, 79.160], ["M9", 234.930, 81.160], ["M9", 234.930, 83.160], ["M9", 234.930, 85.160], ["M9", 228.680, 69.160], ["M9", 228.680, 71.160], ["M9", 228.680, 73.160], ["M9", 228.680, 75.160], ["M9", 228.680, 77.160], ["M9", 228.680, 79.160], ["M9", 228.680, 81.160], ["M9", 228.680, 83.160], ["M9", 228.680, 85.160], ["M9", 222.430, 69.160], ["M9", 222.430, 71.160], ["M9", 222.430, 73.160], ["M9", 222.430, 75.160], ["M9", 222.430, 77.160], ["M9", 222.430, 79.160], ["M9", 222.430, 81.160], ["M9", 222.430, 83.160], ["M9", 222.430, 85.160], ["M9", 234.930, 169.160], ["M9", 234.930, 171.160], ["M9", 234.930, 173.160], ["M9", 234.930, 175.160], ["M9", 234.930, 177.160], ["M9", 234.930, 179.160], ["M9", 234.930, 181.160], ["M9", 234.930, 183.160], ["M9", 234.930, 185.160], ["M9", 228.680, 169.160], ["M9", 228.680, 171.160], ["M9", 228.680, 173.160], ["M9", 228.680, 175.160], ["M9", 228.680, 177.160], ["M9", 228.680, 179.160], ["M9", 228.680, 181.160], ["M9", 228.680, 183.160], ["M9", 228.680, 185.160], ["M9", 222.430, 169.160], ["M9", 222.430, 171.160], ["M9", 222.430, 173.160], ["M9", 222.430, 175.160], ["M9", 222.430, 177.160], ["M9", 222.430, 179.160], ["M9", 222.430, 181.160], ["M9", 222.430, 183.160], ["M9", 222.430, 185.160], ["M9", 234.930, 269.160], ["M9", 234.930, 271.160], ["M9", 234.930, 273.160], ["M9", 234.930, 275.160], ["M9", 234.930, 277.160], ["M9", 234.930, 279.160], ["M9", 234.930, 281.160], ["M9", 234.930, 283.160], ["M9", 234.930, 285.160], ["M9", 228.680, 269.160], ["M9", 228.680, 271.160], ["M9", 228.680, 273.160], ["M9", 228.680, 275.160], ["M9", 228.680, 277.160], ["M9", 228.680, 279.160], ["M9", 228.680, 281.160], ["M9", 228.680, 283.160], ["M9", 228.680, 285.160], ["M9", 222.430, 269.160], ["M9", 222.430, 271.160], ["M9", 222.430, 273.160], ["M9", 222.430, 275.160], ["M9", 222.430, 277.160], ["M9", 222.430, 279.160], ["M9", 222.430, 281.160], ["M9", 222.430, 283.160], ["M9", 222.430, 285.160], ["M9", 234.930, 369.160], ["M9", 234.930, 371.160], ["M9", 234.930, 373.160], ["M9", 234.930, 375.160], ["M9", 234.930, 377.160], ["M9", 234.930, 379.160], ["M9", 234.930, 381.160], ["M9", 234.930, 383.160], ["M9", 234.930, 385.160], ["M9", 228.680, 369.160], ["M9", 228.680, 371.160], ["M9", 228.680, 373.160], ["M9", 228.680, 375.160], ["M9", 228.680, 377.160], ["M9", 228.680, 379.160], ["M9", 228.680, 381.160], ["M9", 228.680, 383.160], ["M9", 228.680, 385.160], ["M9", 222.430, 369.160], ["M9", 222.430, 371.160], ["M9", 222.430, 373.160], ["M9", 222.430, 375.160], ["M9", 222.430, 377.160], ["M9", 222.430, 379.160], ["M9", 222.430, 381.160], ["M9", 222.430, 383.160], ["M9", 222.430, 385.160], ["M9", 284.930, 19.160], ["M9", 284.930, 21.160], ["M9", 284.930, 23.160], ["M9", 284.930, 25.160], ["M9", 284.930, 27.160], ["M9", 284.930, 29.160], ["M9", 284.930, 31.160], ["M9", 284.930, 33.160], ["M9", 284.930, 35.160], ["M9", 278.680, 19.160], ["M9", 278.680, 21.160], ["M9", 278.680, 23.160], ["M9", 278.680, 25.160], ["M9", 278.680, 27.160], ["M9", 278.680, 29.160], ["M9", 278.680, 31.160], ["M9", 278.680, 33.160], ["M9", 278.680, 35.160], ["M9", 272.430, 19.160], ["M9", 272.430, 21.160], ["M9", 272.430, 23.160], ["M9", 272.430, 25.160], ["M9", 272.430, 27.160], ["M9", 272.430, 29.160], ["M9", 272.430, 31.160], ["M9", 272.430, 33.160], ["M9", 272.430, 35.160], ["M9", 284.930, 119.160], ["M9", 284.930, 121.160], ["M9", 284.930, 123.160], ["M9", 284.930, 125.160], ["M9", 284.930, 127.160], ["M9", 284.930, 129.160], ["M9", 284.930, 131.160], ["M9", 284.930, 133.160], ["M9", 284.930, 135.160], ["M9", 278.680, 119.160], ["M9", 278.680, 121.160], ["M9", 278.680, 123.160], ["M9", 278.680, 125.160], ["M9", 278.680, 127.160], ["M9", 278.680, 129.160], ["M9", 278.680, 131.160], ["M9", 278.680, 133.160], ["M9", 278.680, 135.160], ["M9", 272.430, 119.160], ["M9", 272.430, 121.160], ["M9", 272.430, 123.160], ["M9", 272.430, 125.160], ["M9", 272.430, 127.160], ["M9", 272.430, 129.160], ["M9", 272.430, 131.160], ["M9", 272.430, 133.160], ["M9", 272.430, 135.160], ["M9", 334.930, 69.160], ["M9", 334.930, 71.160], ["M9", 334.930, 73.160], ["M9", 334.930, 75.160], ["M9", 334.930, 77.160], ["M9", 334.930, 79.160], ["M9", 334.930, 81.160], ["M9", 334.930, 83.160], ["M9", 334.930, 85.160], ["M9", 328.680, 69.160], ["M9", 328.680, 71.160], ["M9", 328.680, 73.160], ["M9", 328.680, 75.160], ["M9", 328.680, 77.160], ["M9", 328.680, 79.160], ["M9", 328.680, 81.160], ["M9", 328.680, 83.160], ["M9", 328.680, 85.160], ["M9", 322.430, 69.160], ["M9", 322.430, 71.160], ["M9", 322.430, 73.160], ["M9", 322.430, 75.160], ["M9", 322.430, 77.160], ["M9", 322.430, 79.160], ["M9", 322.430, 81.160], ["M9", 322.430, 83.160], ["M9", 322.430, 85.160], ["M9", 334.930, 169.160], ["M9", 334.930, 171.160], ["M9", 334.930, 173.160], ["M9", 334.930, 175.160], ["M9", 334.930, 177.160], ["M9", 334.930, 179.160], ["M9", 334.930, 181.160], ["M9", 334.930, 183.160], ["M9", 334.930, 185.160], ["M9", 328.680, 169.160], ["M9", 328.680, 171.160], ["M9", 328.680, 173.160], ["M9", 328.680, 175.160], ["M9", 328.680, 177.160], ["M9", 328.680, 179.160], ["M9", 328.680, 181.160], ["M9", 328.680, 183.160], ["M9", 328.680, 185.160], ["M9", 322.430, 169.160], ["M9", 322.430, 171.160], ["M9", 322.430, 173.160], ["M9", 322.430, 175.160], ["M9", 322.430, 177.160], ["M9", 322.430, 179.160], ["M9", 322.430, 181.160], ["M9", 322.430, 183.160], ["M9", 322.430, 185.160], ["M9", 384.930, 19.160], ["M9", 384.930, 21.160], ["M9", 384.930, 23.160], ["M9", 384.930, 25.160], ["M9", 384.930, 27.160], ["M9", 384.930, 29.160], ["M9", 384.930, 31.160], ["M9", 384.930, 33.160], ["M9", 384.930, 35.160], ["M9", 378.680, 19.160], ["M9", 378.680, 21.160], ["M9", 378.680, 23.160], ["M9", 378.680, 25.160], ["M9", 378.680, 27.160], ["M9", 378.680, 29.160], ["M9", 378.680, 31.160], ["M9", 378.680, 33.160], ["M9", 378.680, 35.160], ["M9", 372.430, 19.160], ["M9", 372.430, 21.160], ["M9", 372.430, 23.160], ["M9", 372.430, 25.160], ["M9", 372.430, 27.160], ["M9", 372.430, 29.160], ["M9", 372.430, 31.160], ["M9", 372.430, 33.160], ["M9", 372.430, 35.160], ["M9", 384.930, 119.160], ["M9", 384.930, 121.160], ["M9", 384.930, 123.160], ["M9", 384.930, 125.160], ["M9", 384.930, 127.160], ["M9", 384.930, 129.160], ["M9", 384.930, 131.160], ["M9", 384.930, 133.160], ["M9", 384.930, 135.160], ["M9", 378.680, 119.160], ["M9", 378.680, 121.160], ["M9", 378.680, 123.160], ["M9", 378.680, 125.160], ["M9", 378.680, 127.160], ["M9", 378.680, 129.160], ["M9", 378.680, 131.160], ["M9", 378.680, 133.160], ["M9", 378.680, 135.160], ["M9", 372.430, 119.160], ["M9", 372.430, 121.160], ["M9", 372.430, 123.160], ["M9", 372.430, 125.160], ["M9", 372.430, 127.160], ["M9", 372.430, 129.160], ["M9", 372.430, 131.160], ["M9", 372.430, 133.160], ["M9", 372.430, 135.160], ["M9", 434.930, 69.160], ["M9", 434.930, 71.160], ["M9", 434.930, 73.160], ["M9", 434.930, 75.160], ["M9", 434.930, 77.160], ["M9", 434.930, 79.160], ["M9", 434.930, 81.160], ["M9", 434.930, 83.160], ["M9", 434.930, 85.160], ["M9", 428.680, 69.160], ["M9", 428.680, 71.160], ["M9", 428.680, 73.160], ["M9", 428.680, 75.160], ["M9", 428.680, 77.160], ["M9", 428.680, 79.160], ["M9", 428.680, 81.160], ["M9", 428.680, 83.160], ["M9", 428.680, 85.160], ["M9", 422.430, 69.160], ["M9", 422.430, 71.160], ["M9", 422.430, 73.160], ["M9", 422.430, 75.160], ["M9", 422.430, 77.160], ["M9", 422.430, 79.160], ["M9", 422.430, 81.160], ["M9", 422.430, 83.160], ["M9", 422.430, 85.160], ["M9", 434.930, 169.160], ["M9", 434.930, 171.160], ["M9", 434.930, 173.160], ["M9", 434.930, 175.160], ["M9", 434.930, 177.160], ["M9", 434.930, 179.160], ["M9", 434.930, 181.160], ["M9", 434.930, 183.160], ["M9", 434.930, 185.160], ["M9", 428.680, 169.160], ["M9", 428.680, 171.160], ["M9", 428.680, 173.160], ["M9", 428.680, 175.160], ["M9", 428.680, 177.160], ["M9", 428.680, 179.160], ["M9", 428.680, 181.160], ["M9", 428.680, 183.160], ["M9", 428.680, 185.160], ["M9", 422.430, 169.160], ["M9", 422.430, 171.160], ["M9", 422.430, 173.160], ["M9", 422.430, 175.160], ["M9", 422.430, 177.160], ["M9", 422.430, 179.160], ["M9", 422.430, 181.160], ["M9", 422.430, 183.160], ["M9", 422.430, 185.160], ["M9", 484.930, 19.160], ["M9", 484.930, 21.160], ["M9", 484.930, 23.160], ["M9", 484.930, 25.160], ["M9", 484.930, 27.160], ["M9", 484.930, 29.160], ["M9", 484.930, 31.160], ["M9", 484.930, 33.160], ["M9", 484.930, 35.160], ["M9", 478.680, 19.160], ["M9", 478.680, 21.160], ["M9", 478.680, 23.160], ["M9", 478.680, 25.160], ["M9", 478.680, 27.160], ["M9", 478.680, 29.160], ["M9", 478.680, 31.160], ["M9", 478.680, 33.160], ["M9", 478.680, 35.160], ["M9", 472.430, 19.160], ["M9", 472.430, 21.160], ["M9", 472.430, 23.160], ["M9", 472.430, 25.160], ["M9", 472.430, 27.160], ["M9", 472.430, 29.160], ["M9", 472.430, 31.160], ["M9", 472.430, 33.160], ["M9", 472.430, 35.160], ["M9", 484.930, 119.160], ["M9", 484.930, 121.160], ["M9", 484.930, 123.160], ["M9", 484.930, 125.160], ["M9", 484.930, 127.160], ["M9", 484.930, 129.160], ["M9", 484.930, 131.160], ["M9", 484.930, 133.160], ["M9", 484.930, 135.160], ["M9", 478.680, 119.160], ["M9", 478.680, 121.160], ["M9", 478.680, 123.160], ["M9", 478.680, 125.160], ["M9", 478.680, 127.160], ["M9", 478.680, 129.160], ["M9", 478.680, 131.160], ["M9", 478.680, 133.160], ["M9", 478.680, 135.160], ["M9", 472.430, 119.160], ["M9", 472.430, 121.160], ["M9", 472.430, 123.160], ["M9", 472.430, 125.160], ["M9", 472.430, 127.160], ["M9", 472.430, 129.160], ["M9", 472.430, 131.160], ["M9", 472.430, 133.160], ["M9", 472.430, 135.160], ["M9", 534.930, 69.160], ["M9", 534.930, 71.160], ["M9", 534.930, 73.160], ["M9", 534.930, 75.160], ["M9", 534.930, 77.160], ["M9", 534.930, 79.160], ["M9", 534.930, 81.160], ["M9", 534.930, 83.160], ["M9", 534.930, 85.160], ["M9", 528.680, 69.160], ["M9", 528.680, 71.160], ["M9", 528.680, 73.160], ["M9", 528.680, 75.160], ["M9", 528.680, 77.160], ["M9", 528.680, 79.160], ["M9", 528.680, 81.160], ["M9", 528.680, 83.160], ["M9", 528.680, 85.160], ["M9", 522.430, 69.160], ["M9", 522.430, 71.160], ["M9", 522.430, 73.160], ["M9", 522.430, 75.160], ["M9", 522.430, 77.160], ["M9", 522.430, 79.160], ["M9", 522.430, 81.160], ["M9", 522.430, 83.160], ["M9", 522.430, 85.160], ["M9", 534.930, 169.160], ["M9", 534.930, 171.160], ["M9", 534.930, 173.160], ["M9", 534.930, 175.160], ["M9", 534.930, 177.160], ["M9", 534.930, 179.160], ["M9", 534.930, 181.160], ["M9", 534.930, 183.160], ["M9", 534.930, 185.160], ["M9", 528.680, 169.160], ["M9", 528.680, 171.160], ["M9", 528.680, 173.160], ["M9", 528.680, 175.160], ["M9", 528.680, 177.160], ["M9", 528.680, 179.160], ["M9", 528.680, 181.160], ["M9", 528.680, 183.160], ["M9", 528.680, 185.160], ["M9", 522.430, 169.160], ["M9", 522.430, 171.160], ["M9", 522.430, 173.160], ["M9", 522.430, 175.160], ["M9", 522.430, 177.160], ["M9", 522.430, 179.160], ["M9", 522.430, 181.160], ["M9", 522.430, 183.160], ["M9", 522.430, 185.160]]
