# bump feed points of the top's grid, written by flow/mtr_top/grid.tcl and copied by make top-power-sources
[power.sources]
VDD = [["M9", 22.640, 19.160], ["M9", 22.640, 21.160], ["M9", 22.640, 23.160], ["M9", 22.640, 25.160], ["M9", 22.640, 27.160], ["M9", 22.640, 29.160], ["M9", 22.640, 31.160], ["M9", 22.640, 33.160], ["M9", 22.640, 35.160], ["M9", 22.640, 119.160], ["M9", 22.640, 121.160], ["M9", 22.640, 123.160], ["M9", 22.640, 125.160], ["M9", 22.640, 127.160], ["M9", 22.640, 129.160], ["M9", 22.640, 131.160], ["M9", 22.640, 133.160], ["M9", 22.640, 135.160], ["M9", 22.640, 219.160], ["M9", 22.640, 221.160], ["M9", 22.640, 223.160], ["M9", 22.640, 225.160], ["M9", 22.640, 227.160], ["M9", 22.640, 229.160], ["M9", 22.640, 231.160], ["M9", 22.640, 233.160], ["M9", 22.640, 235.160], ["M9", 22.640, 319.160], ["M9", 22.640, 321.160], ["M9", 22.640, 323.160], ["M9", 22.640, 325.160], ["M9", 22.640, 327.160], ["M9", 22.640, 329.160], ["M9", 22.640, 331.160], ["M9", 22.640, 333.160], ["M9", 22.640, 335.160], ["M9", 22.640, 419.160], ["M9", 22.640, 421.160], ["M9", 22.640, 423.160], ["M9", 22.640, 425.160], ["M9", 22.640, 427.160], ["M9", 22.640, 429.160], ["M9", 22.640, 431.160], ["M9", 22.640, 433.160], ["M9", 22.640, 435.160], ["M9", 72.640, 69.160], ["M9", 72.640, 71.160], ["M9", 72.640, 73.160], ["M9", 72.640, 75.160], ["M9", 72.640, 77.160], ["M9", 72.640, 79.160], ["M9", 72.640, 81.160], ["M9", 72.640, 83.160], ["M9", 72.640, 85.160], ["M9", 72.640, 169.160], ["M9", 72.640, 171.160], ["M9", 72.640, 173.160], ["M9", 72.640, 175.160], ["M9", 72.640, 177.160], ["M9", 72.640, 179.160], ["M9", 72.640, 181.160], ["M9", 72.640, 183.160], ["M9", 72.640, 185.160], ["M9", 72.640, 269.160], ["M9", 72.640, 271.160], ["M9", 72.640, 273.160], ["M9", 72.640, 275.160], ["M9", 72.640, 277.160], ["M9", 72.640, 279.160], ["M9", 72.640, 281.160], ["M9", 72.640, 283.160], ["M9", 72.640, 285.160], ["M9", 72.640, 369.160], ["M9", 72.640, 371.160], ["M9", 72.640, 373.160], ["M9", 72.640, 375.160], ["M9", 72.640, 377.160], ["M9", 72.640, 379.160], ["M9", 72.640, 381.160], ["M9", 72.640, 383.160], ["M9", 72.640, 385.160], ["M9", 122.640, 19.160], ["M9", 122.640, 21.160], ["M9", 122.640, 23.160], ["M9", 122.640, 25.160], ["M9", 122.640, 27.160], ["M9", 122.640, 29.160], ["M9", 122.640, 31.160], ["M9", 122.640, 33.160], ["M9", 122.640, 35.160], ["M9", 122.640, 119.160], ["M9", 122.640, 121.160], ["M9", 122.640, 123.160], ["M9", 122.640, 125.160], ["M9", 122.640, 127.160], ["M9", 122.640, 129.160], ["M9", 122.640, 131.160], ["M9", 122.640, 133.160], ["M9", 122.640, 135.160], ["M9", 122.640, 219.160], ["M9", 122.640, 221.160], ["M9", 122.640, 223.160], ["M9", 122.640, 225.160], ["M9", 122.640, 227.160], ["M9", 122.640, 229.160], ["M9", 122.640, 231.160], ["M9", 122.640, 233.160], ["M9", 122.640, 235.160], ["M9", 122.640, 319.160], ["M9", 122.640, 321.160], ["M9", 122.640, 323.160], ["M9", 122.640, 325.160], ["M9", 122.640, 327.160], ["M9", 122.640, 329.160], ["M9", 122.640, 331.160], ["M9", 122.640, 333.160], ["M9", 122.640, 335.160], ["M9", 122.640, 419.160], ["M9", 122.640, 421.160], ["M9", 122.640, 423.160], ["M9", 122.640, 425.160], ["M9", 122.640, 427.160], ["M9", 122.640, 429.160], ["M9", 122.640, 431.160], ["M9", 122.640, 433.160], ["M9", 122.640, 435.160], ["M9", 172.640, 69.160], ["M9", 172.640, 71.160], ["M9", 172.640, 73.160], ["M9", 172.640, 75.160], ["M9", 172.640, 77.160], ["M9", 172.640, 79.160], ["M9", 172.640, 81.160], ["M9", 172.640, 83.160], ["M9", 172.640, 85.160], ["M9", 172.640, 169.160], ["M9", 172.640, 171.160], ["M9", 172.640, 173.160], ["M9", 172.640, 175.160], ["M9", 172.640, 177.160], ["M9", 172.640, 179.160], ["M9", 172.640, 181.160], ["M9", 172.640, 183.160], ["M9", 172.640, 185.160], ["M9", 172.640, 269.160], ["M9", 172.640, 271.160], ["M9", 172.640, 273.160], ["M9", 172.640, 275.160], ["M9", 172.640, 277.160], ["M9", 172.640, 279.160], ["M9", 172.640, 281.160], ["M9", 172.640, 283.160], ["M9", 172.640, 285.160], ["M9", 172.640, 369.160], ["M9", 172.640, 371.160], ["M9", 172.640, 373.160], ["M9", 172.640, 375.160], ["M9", 172.640, 377.160], ["M9", 172.640, 379.160], ["M9", 172.640, 381.160], ["M9", 172.640, 383.160], ["M9", 172.640, 385.160], ["M9", 222.640, 19.160], ["M9", 222.640, 21.160], ["M9", 222.640, 23.160], ["M9", 222.640, 25.160], ["M9", 222.640, 27.160], ["M9", 222.640, 29.160], ["M9", 222.640, 31.160], ["M9", 222.640, 33.160], ["M9", 222.640, 35.160], ["M9", 222.640, 119.160], ["M9", 222.640, 121.160], ["M9", 222.640, 123.160], ["M9", 222.640, 125.160], ["M9", 222.640, 127.160], ["M9", 222.640, 129.160], ["M9", 222.640, 131.160], ["M9", 222.640, 133.160], ["M9", 222.640, 135.160], ["M9", 222.640, 219.160], ["M9", 222.640, 221.160], ["M9", 222.640, 223.160], ["M9", 222.640, 225.160], ["M9", 222.640, 227.160], ["M9", 222.640, 229.160], ["M9", 222.640, 231.160], ["M9", 222.640, 233.160], ["M9", 222.640, 235.160], ["M9", 222.640, 319.160], ["M9", 222.640, 321.160], ["M9", 222.640, 323.160], ["M9", 222.640, 325.160], ["M9", 222.640, 327.160], ["M9", 222.640, 329.160], ["M9", 222.640, 331.160], ["M9", 222.640, 333.160], ["M9", 222.640, 335.160], ["M9", 222.640, 419.160], ["M9", 222.640, 421.160], ["M9", 222.640, 423.160], ["M9", 222.640, 425.160], ["M9", 222.640, 427.160], ["M9", 222.640, 429.160], ["M9", 222.640, 431.160], ["M9", 222.640, 433.160], ["M9", 222.640, 435.160], ["M9", 272.640, 69.160], ["M9", 272.640, 71.160], ["M9", 272.640, 73.160], ["M9", 272.640, 75.160], ["M9", 272.640, 77.160], ["M9", 272.640, 79.160], ["M9", 272.640, 81.160], ["M9", 272.640, 83.160], ["M9", 272.640, 85.160], ["M9", 272.640, 169.160], ["M9", 272.640, 171.160], ["M9", 272.640, 173.160], ["M9", 272.640, 175.160], ["M9", 272.640, 177.160], ["M9", 272.640, 179.160], ["M9", 272.640, 181.160], ["M9", 272.640, 183.160], ["M9", 272.640, 185.160], ["M9", 322.640, 19.160], ["M9", 322.640, 21.160], ["M9", 322.640, 23.160], ["M9", 322.640, 25.160], ["M9", 322.640, 27.160], ["M9", 322.640, 29.160], ["M9", 322.640, 31.160], ["M9", 322.640, 33.160], ["M9", 322.640, 35.160], ["M9", 322.640, 119.160], ["M9", 322.640, 121.160], ["M9", 322.640, 123.160], ["M9", 322.640, 125.160], ["M9", 322.640, 127.160], ["M9", 322.640, 129.160], ["M9", 322.640, 131.160], ["M9", 322.640, 133.160], ["M9", 322.640, 135.160], ["M9", 372.640, 69.160], ["M9", 372.640, 71.160], ["M9", 372.640, 73.160], ["M9", 372.640, 75.160], ["M9", 372.640, 77.160], ["M9", 372.640, 79.160], ["M9", 372.640, 81.160], ["M9", 372.640, 83.160], ["M9", 372.640, 85.160], ["M9", 372.640, 169.160], ["M9", 372.640, 171.160], ["M9", 372.640, 173.160], ["M9", 372.640, 175.160], ["M9", 372.640, 177.160], ["M9", 372.640, 179.160], ["M9", 372.640, 181.160], ["M9", 372.640, 183.160], ["M9", 372.640, 185.160], ["M9", 422.640, 19.160], ["M9", 422.640, 21.160], ["M9", 422.640, 23.160], ["M9", 422.640, 25.160], ["M9", 422.640, 27.160], ["M9", 422.640, 29.160], ["M9", 422.640, 31.160], ["M9", 422.640, 33.160], ["M9", 422.640, 35.160], ["M9", 422.640, 119.160], ["M9", 422.640, 121.160], ["M9", 422.640, 123.160], ["M9", 422.640, 125.160], ["M9", 422.640, 127.160], ["M9", 422.640, 129.160], ["M9", 422.640, 131.160], ["M9", 422.640, 133.160], ["M9", 422.640, 135.160], ["M9", 472.640, 69.160], ["M9", 472.640, 71.160], ["M9", 472.640, 73.160], ["M9", 472.640, 75.160], ["M9", 472.640, 77.160], ["M9", 472.640, 79.160], ["M9", 472.640, 81.160], ["M9", 472.640, 83.160], ["M9", 472.640, 85.160], ["M9", 472.640, 169.160], ["M9", 472.640, 171.160], ["M9", 472.640, 173.160], ["M9", 472.640, 175.160], ["M9", 472.640, 177.160], ["M9", 472.640, 179.160], ["M9", 472.640, 181.160], ["M9", 472.640, 183.160], ["M9", 472.640, 185.160], ["M9", 522.640, 19.160], ["M9", 522.640, 21.160], ["M9", 522.640, 23.160], ["M9", 522.640, 25.160], ["M9", 522.640, 27.160], ["M9", 522.640, 29.160], ["M9", 522.640, 31.160], ["M9", 522.640, 33.160], ["M9", 522.640, 35.160], ["M9", 522.640, 119.160], ["M9", 522.640, 121.160], ["M9", 522.640, 123.160], ["M9", 522.640, 125.160], ["M9", 522.640, 127.160], ["M9", 522.640, 129.160], ["M9", 522.640, 131.160], ["M9", 522.640, 133.160], ["M9", 522.640, 135.160]]
VSS = [["M9", 31.680, 69.160], ["M9", 31.680, 71.160], ["M9", 31.680, 73.160], ["M9", 31.680, 75.160], ["M9", 31.680, 77.160], ["M9", 31.680, 79.160], ["M9", 31.680, 81.160], ["M9", 31.680, 83.160], ["M9", 31.680, 85.160], ["M9", 31.680, 169.160], ["M9", 31.680, 171.160], ["M9", 31.680, 173.160], ["M9", 31.680, 175.160], ["M9", 31.680, 177.160], ["M9", 31.680, 179.160], ["M9", 31.680, 181.160], ["M9", 31.680, 183.160], ["M9", 31.680, 185.160], ["M9", 31.680, 269.160], ["M9", 31.680, 271.160], ["M9", 31.680, 273.160], ["M9", 31.680, 275.160], ["M9", 31.680, 277.160], ["M9", 31.680, 279.160], ["M9", 31.680, 281.160], ["M9", 31.680, 283.160], ["M9", 31.680, 285.160], ["M9", 31.680, 369.160], ["M9", 31.680, 371.160], ["M9", 31.680, 373.160], ["M9", 31.680, 375.160], ["M9", 31.680, 377.160], ["M9", 31.680, 379.160], ["M9", 31.680, 381.160], ["M9", 31.680, 383.160], ["M9", 31.680, 385.160], ["M9", 81.680, 19.160], ["M9", 81.680, 21.160], ["M9", 81.680, 23.160], ["M9", 81.680, 25.160], ["M9", 81.680, 27.160], ["M9", 81.680, 29.160], ["M9", 81.680, 31.160], ["M9", 81.680, 33.160], ["M9", 81.680, 35.160], ["M9", 81.680, 119.160], ["M9", 81.680, 121.160], ["M9", 81.680, 123.160], ["M9", 81.680, 125.160], ["M9", 81.680, 127.160], ["M9", 81.680, 129.160], ["M9", 81.680, 131.160], ["M9", 81.680, 133.160], ["M9", 81.680, 135.160], ["M9", 81.680, 219.160], ["M9", 81.680, 221.160], ["M9", 81.680, 223.160], ["M9", 81.680, 225.160], ["M9", 81.680, 227.160], ["M9", 81.680, 229.160], ["M9", 81.680, 231.160], ["M9", 81.680, 233.160], ["M9", 81.680, 235.160], ["M9", 81.680, 319.160], ["M9", 81.680, 321.160], ["M9", 81.680, 323.160], ["M9", 81.680, 325.160], ["M9", 81.680, 327.160], ["M9", 81.680, 329.160], ["M9", 81.680, 331.160], ["M9", 81.680, 333.160], ["M9", 81.680, 335.160], ["M9", 81.680, 419.160], ["M9", 81.680, 421.160], ["M9", 81.680, 423.160], ["M9", 81.680, 425.160], ["M9", 81.680, 427.160], ["M9", 81.680, 429.160], ["M9", 81.680, 431.160], ["M9", 81.680, 433.160], ["M9", 81.680, 435.160], ["M9", 131.680, 69.160], ["M9", 131.680, 71.160], ["M9", 131.680, 73.160], ["M9", 131.680, 75.160], ["M9", 131.680, 77.160], ["M9", 131.680, 79.160], ["M9", 131.680, 81.160], ["M9", 131.680, 83.160], ["M9", 131.680, 85.160], ["M9", 131.680, 169.160], ["M9", 131.680, 171.160], ["M9", 131.680, 173.160], ["M9", 131.680, 175.160], ["M9", 131.680, 177.160], ["M9", 131.680, 179.160], ["M9", 131.680, 181.160], ["M9", 131.680, 183.160], ["M9", 131.680, 185.160], ["M9", 131.680, 269.160], ["M9", 131.680, 271.160], ["M9", 131.680, 273.160], ["M9", 131.680, 275.160], ["M9", 131.680, 277.160], ["M9", 131.680, 279.160], ["M9", 131.680, 281.160], ["M9", 131.680, 283.160], ["M9", 131.680, 285.160], ["M9", 131.680, 369.160], ["M9", 131.680, 371.160], ["M9", 131.680, 373.160], ["M9", 131.680, 375.160], ["M9", 131.680, 377.160], ["M9", 131.680, 379.160], ["M9", 131.680, 381.160], ["M9", 131.680, 383.160], ["M9", 131.680, 385.160], ["M9", 181.680, 19.160], ["M9", 181.680, 21.160], ["M9", 181.680, 23.160], ["M9", 181.680, 25.160], ["M9", 181.680, 27.160], ["M9", 181.680, 29.160], ["M9", 181.680, 31.160], ["M9", 181.680, 33.160], ["M9", 181.680, 35.160], ["M9", 181.680, 119.160], ["M9", 181.680, 121.160], ["M9", 181.680, 123.160], ["M9", 181.680, 125.160], ["M9", 181.680, 127.160], ["M9", 181.680, 129.160], ["M9", 181.680, 131.160], ["M9", 181.680, 133.160], ["M9", 181.680, 135.160], ["M9", 181.680, 219.160], ["M9", 181.680, 221.160], ["M9", 181.680, 223.160], ["M9", 181.680, 225.160], ["M9", 181.680, 227.160], ["M9", 181.680, 229.160], ["M9", 181.680, 231.160], ["M9", 181.680, 233.160], ["M9", 181.680, 235.160], ["M9", 181.680, 319.160], ["M9", 181.680, 321.160], ["M9", 181.680, 323.160], ["M9", 181.680, 325.160], ["M9", 181.680, 327.160], ["M9", 181.680, 329.160], ["M9", 181.680, 331.160], ["M9", 181.680, 333.160], ["M9", 181.680, 335.160], ["M9", 181.680, 419.160], ["M9", 181.680, 421.160], ["M9", 181.680, 423.160], ["M9", 181.680, 425.160], ["M9", 181.680, 427.160], ["M9", 181.680, 429.160], ["M9", 181.680, 431.160], ["M9", 181.680, 433.160], ["M9", 181.680, 435.160], ["M9", 231.680, 69.160], ["M9", 231.680, 71.160], ["M9", 231.680, 73.160], ["M9", 231.680, 75.160], ["M9", 231.680, 77.160], ["M9", 231.680, 79.160], ["M9", 231.680, 81.160], ["M9", 231.680, 83.160], ["M9", 231.680, 85.160], ["M9", 231.680, 169.160], ["M9", 231.680, 171.160], ["M9", 231.680, 173.160], ["M9", 231.680, 175.160], ["M9", 231.680, 177.160], ["M9", 231.680, 179.160], ["M9", 231.680, 181.160], ["M9", 231.680, 183.160], ["M9", 231.680, 185.160], ["M9", 231.680, 269.160], ["M9", 231.680, 271.160], ["M9", 231.680, 273.160], ["M9", 231.680, 275.160], ["M9", 231.680, 277.160], ["M9", 231.680, 279.160], ["M9", 231.680, 281.160], ["M9", 231.680, 283.160], ["M9", 231.680, 285.160], ["M9", 231.680, 369.160], ["M9", 231.680, 371.160], ["M9", 231.680, 373.160], ["M9", 231.680, 375.160], ["M9", 231.680, 377.160], ["M9", 231.680, 379.160], ["M9", 231.680, 381.160], ["M9", 231.680, 383.160], ["M9", 231.680, 385.160], ["M9", 281.680, 19.160], ["M9", 281.680, 21.160], ["M9", 281.680, 23.160], ["M9", 281.680, 25.160], ["M9", 281.680, 27.160], ["M9", 281.680, 29.160], ["M9", 281.680, 31.160], ["M9", 281.680, 33.160], ["M9", 281.680, 35.160], ["M9", 281.680, 119.160], ["M9", 281.680, 121.160], ["M9", 281.680, 123.160], ["M9", 281.680, 125.160], ["M9", 281.680, 127.160], ["M9", 281.680, 129.160], ["M9", 281.680, 131.160], ["M9", 281.680, 133.160], ["M9", 281.680, 135.160], ["M9", 331.680, 69.160], ["M9", 331.680, 71.160], ["M9", 331.680, 73.160], ["M9", 331.680, 75.160], ["M9", 331.680, 77.160], ["M9", 331.680, 79.160], ["M9", 331.680, 81.160], ["M9", 331.680, 83.160], ["M9", 331.680, 85.160], ["M9", 331.680, 169.160], ["M9", 331.680, 171.160], ["M9", 331.680, 173.160], ["M9", 331.680, 175.160], ["M9", 331.680, 177.160], ["M9", 331.680, 179.160], ["M9", 331.680, 181.160], ["M9", 331.680, 183.160], ["M9", 331.680, 185.160], ["M9", 381.680, 19.160], ["M9", 381.680, 21.160], ["M9", 381.680, 23.160], ["M9", 381.680, 25.160], ["M9", 381.680, 27.160], ["M9", 381.680, 29.160], ["M9", 381.680, 31.160], ["M9", 381.680, 33.160], ["M9", 381.680, 35.160], ["M9", 381.680, 119.160], ["M9", 381.680, 121.160], ["M9", 381.680, 123.160], ["M9", 381.680, 125.160], ["M9", 381.680, 127.160], ["M9", 381.680, 129.160], ["M9", 381.680, 131.160], ["M9", 381.680, 133.160], ["M9", 381.680, 135.160], ["M9", 431.680, 69.160], ["M9", 431.680, 71.160], ["M9", 431.680, 73.160], ["M9", 431.680, 75.160], ["M9", 431.680, 77.160], ["M9", 431.680, 79.160], ["M9", 431.680, 81.160], ["M9", 431.680, 83.160], ["M9", 431.680, 85.160], ["M9", 431.680, 169.160], ["M9", 431.680, 171.160], ["M9", 431.680, 173.160], ["M9", 431.680, 175.160], ["M9", 431.680, 177.160], ["M9", 431.680, 179.160], ["M9", 431.680, 181.160], ["M9", 431.680, 183.160], ["M9", 431.680, 185.160], ["M9", 481.680, 19.160], ["M9", 481.680, 21.160], ["M9", 481.680, 23.160], ["M9", 481.680, 25.160], ["M9", 481.680, 27.160], ["M9", 481.680, 29.160], ["M9", 481.680, 31.160], ["M9", 481.680, 33.160], ["M9", 481.680, 35.160], ["M9", 481.680, 119.160], ["M9", 481.680, 121.160], ["M9", 481.680, 123.160], ["M9", 481.680, 125.160], ["M9", 481.680, 127.160], ["M9", 481.680, 129.160], ["M9", 481.680, 131.160], ["M9", 481.680, 133.160], ["M9", 481.680, 135.160], ["M9", 531.680, 69.160], ["M9", 531.680, 71.160], ["M9", 531.680, 73.160], ["M9", 531.680, 75.160], ["M9", 531.680, 77.160], ["M9", 531.680, 79.160], ["M9", 531.680, 81.160], ["M9", 531.680, 83.160], ["M9", 531.680, 85.160], ["M9", 531.680, 169.160], ["M9", 531.680, 171.160], ["M9", 531.680, 173.160], ["M9", 531.680, 175.160], ["M9", 531.680, 177.160], ["M9", 531.680, 179.160], ["M9", 531.680, 181.160], ["M9", 531.680, 183.160], ["M9", 531.680, 185.160]]
