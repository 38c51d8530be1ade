# Bump feed points of ibc_top, which ibc_top.toml and ibc_top_eco.toml both include. Written by
# scripts/bump_sources.tcl from build/ibc_top/4_pdn.odb (make bump-sources); do not edit.
[power]
sources.VDD = [["M9", 30.000, 19.000], ["M9", 30.000, 23.000], ["M9", 30.000, 27.000], ["M9", 30.000, 31.000], ["M9", 20.000, 19.000], ["M9", 20.000, 23.000], ["M9", 20.000, 27.000], ["M9", 20.000, 31.000], ["M9", 30.000, 69.000], ["M9", 30.000, 73.000], ["M9", 30.000, 77.000], ["M9", 30.000, 81.000], ["M9", 20.000, 69.000], ["M9", 20.000, 73.000], ["M9", 20.000, 77.000], ["M9", 20.000, 81.000], ["M9", 30.000, 119.000], ["M9", 30.000, 123.000], ["M9", 30.000, 127.000], ["M9", 30.000, 131.000], ["M9", 20.000, 119.000], ["M9", 20.000, 123.000], ["M9", 20.000, 127.000], ["M9", 20.000, 131.000], ["M9", 30.000, 169.000], ["M9", 30.000, 173.000], ["M9", 30.000, 177.000], ["M9", 30.000, 181.000], ["M9", 20.000, 169.000], ["M9", 20.000, 173.000], ["M9", 20.000, 177.000], ["M9", 20.000, 181.000], ["M9", 30.000, 219.000], ["M9", 30.000, 223.000], ["M9", 30.000, 227.000], ["M9", 30.000, 231.000], ["M9", 20.000, 219.000], ["M9", 20.000, 223.000], ["M9", 20.000, 227.000], ["M9", 20.000, 231.000], ["M9", 30.000, 269.000], ["M9", 30.000, 273.000], ["M9", 30.000, 277.000], ["M9", 30.000, 281.000], ["M9", 20.000, 269.000], ["M9", 20.000, 273.000], ["M9", 20.000, 277.000], ["M9", 20.000, 281.000], ["M9", 80.000, 19.000], ["M9", 80.000, 23.000], ["M9", 80.000, 27.000], ["M9", 80.000, 31.000], ["M9", 70.000, 19.000], ["M9", 70.000, 23.000], ["M9", 70.000, 27.000], ["M9", 70.000, 31.000], ["M9", 80.000, 69.000], ["M9", 80.000, 73.000], ["M9", 80.000, 77.000], ["M9", 80.000, 81.000], ["M9", 70.000, 69.000], ["M9", 70.000, 73.000], ["M9", 70.000, 77.000], ["M9", 70.000, 81.000], ["M9", 80.000, 119.000], ["M9", 80.000, 123.000], ["M9", 80.000, 127.000], ["M9", 80.000, 131.000], ["M9", 70.000, 119.000], ["M9", 70.000, 123.000], ["M9", 70.000, 127.000], ["M9", 70.000, 131.000], ["M9", 80.000, 169.000], ["M9", 80.000, 173.000], ["M9", 80.000, 177.000], ["M9", 80.000, 181.000], ["M9", 70.000, 169.000], ["M9", 70.000, 173.000], ["M9", 70.000, 177.000], ["M9", 70.000, 181.000], ["M9", 80.000, 219.000], ["M9", 80.000, 223.000], ["M9", 80.000, 227.000], ["M9", 80.000, 231.000], ["M9", 70.000, 219.000], ["M9", 70.000, 223.000], ["M9", 70.000, 227.000], ["M9", 70.000, 231.000], ["M9", 80.000, 269.000], ["M9", 80.000, 273.000], ["M9", 80.000, 277.000], ["M9", 80.000, 281.000], ["M9", 70.000, 269.000], ["M9", 70.000, 273.000], ["M9", 70.000, 277.000], ["M9", 70.000, 281.000], ["M9", 130.000, 19.000], ["M9", 130.000, 23.000], ["M9", 130.000, 27.000], ["M9", 130.000, 31.000], ["M9", 120.000, 19.000], ["M9", 120.000, 23.000], ["M9", 120.000, 27.000], ["M9", 120.000, 31.000], ["M9", 130.000, 69.000], ["M9", 130.000, 73.000], ["M9", 130.000, 77.000], ["M9", 130.000, 81.000], ["M9", 120.000, 69.000], ["M9", 120.000, 73.000], ["M9", 120.000, 77.000], ["M9", 120.000, 81.000], ["M9", 130.000, 119.000], ["M9", 130.000, 123.000], ["M9", 130.000, 127.000], ["M9", 130.000, 131.000], ["M9", 120.000, 119.000], ["M9", 120.000, 123.000], ["M9", 120.000, 127.000], ["M9", 120.000, 131.000], ["M9", 130.000, 169.000], ["M9", 130.000, 173.000], ["M9", 130.000, 177.000], ["M9", 130.000, 181.000], ["M9", 120.000, 169.000], ["M9", 120.000, 173.000], ["M9", 120.000, 177.000], ["M9", 120.000, 181.000], ["M9", 130.000, 219.000], ["M9", 130.000, 223.000], ["M9", 130.000, 227.000], ["M9", 130.000, 231.000], ["M9", 120.000, 219.000], ["M9", 120.000, 223.000], ["M9", 120.000, 227.000], ["M9", 120.000, 231.000], ["M9", 130.000, 269.000], ["M9", 130.000, 273.000], ["M9", 130.000, 277.000], ["M9", 130.000, 281.000], ["M9", 120.000, 269.000], ["M9", 120.000, 273.000], ["M9", 120.000, 277.000], ["M9", 120.000, 281.000], ["M9", 180.000, 19.000], ["M9", 180.000, 23.000], ["M9", 180.000, 27.000], ["M9", 180.000, 31.000], ["M9", 170.000, 19.000], ["M9", 170.000, 23.000], ["M9", 170.000, 27.000], ["M9", 170.000, 31.000], ["M9", 180.000, 69.000], ["M9", 180.000, 73.000], ["M9", 180.000, 77.000], ["M9", 180.000, 81.000], ["M9", 170.000, 69.000], ["M9", 170.000, 73.000], ["M9", 170.000, 77.000], ["M9", 170.000, 81.000], ["M9", 180.000, 119.000], ["M9", 180.000, 123.000], ["M9", 180.000, 127.000], ["M9", 180.000, 131.000], ["M9", 170.000, 119.000], ["M9", 170.000, 123.000], ["M9", 170.000, 127.000], ["M9", 170.000, 131.000], ["M9", 180.000, 169.000], ["M9", 180.000, 173.000], ["M9", 180.000, 177.000], ["M9", 180.000, 181.000], ["M9", 170.000, 169.000], ["M9", 170.000, 173.000], ["M9", 170.000, 177.000], ["M9", 170.000, 181.000], ["M9", 180.000, 219.000], ["M9", 180.000, 223.000], ["M9", 180.000, 227.000], ["M9", 180.000, 231.000], ["M9", 170.000, 219.000], ["M9", 170.000, 223.000], ["M9", 170.000, 227.000], ["M9", 170.000, 231.000], ["M9", 180.000, 269.000], ["M9", 180.000, 273.000], ["M9", 180.000, 277.000], ["M9", 180.000, 281.000], ["M9", 170.000, 269.000], ["M9", 170.000, 273.000], ["M9", 170.000, 277.000], ["M9", 170.000, 281.000], ["M9", 230.000, 19.000], ["M9", 230.000, 23.000], ["M9", 230.000, 27.000], ["M9", 230.000, 31.000], ["M9", 220.000, 19.000], ["M9", 220.000, 23.000], ["M9", 220.000, 27.000], ["M9", 220.000, 31.000], ["M9", 230.000, 69.000], ["M9", 230.000, 73.000], ["M9", 230.000, 77.000], ["M9", 230.000, 81.000], ["M9", 220.000, 69.000], ["M9", 220.000, 73.000], ["M9", 220.000, 77.000], ["M9", 220.000, 81.000], ["M9", 230.000, 119.000], ["M9", 230.000, 123.000], ["M9", 230.000, 127.000], ["M9", 230.000, 131.000], ["M9", 220.000, 119.000], ["M9", 220.000, 123.000], ["M9", 220.000, 127.000], ["M9", 220.000, 131.000], ["M9", 230.000, 169.000], ["M9", 230.000, 173.000], ["M9", 230.000, 177.000], ["M9", 230.000, 181.000], ["M9", 220.000, 169.000], ["M9", 220.000, 173.000], ["M9", 220.000, 177.000], ["M9", 220.000, 181.000], ["M9", 230.000, 219.000], ["M9", 230.000, 223.000], ["M9", 230.000, 227.000], ["M9", 230.000, 231.000], ["M9", 220.000, 219.000], ["M9", 220.000, 223.000], ["M9", 220.000, 227.000], ["M9", 220.000, 231.000], ["M9", 230.000, 269.000], ["M9", 230.000, 273.000], ["M9", 230.000, 277.000], ["M9", 230.000, 281.000], ["M9", 220.000, 269.000], ["M9", 220.000, 273.000], ["M9", 220.000, 277.000], ["M9", 220.000, 281.000], ["M9", 280.000, 19.000], ["M9", 280.000, 23.000], ["M9", 280.000, 27.000], ["M9", 280.000, 31.000], ["M9", 270.000, 19.000], ["M9", 270.000, 23.000], ["M9", 270.000, 27.000], ["M9", 270.000, 31.000], ["M9", 280.000, 69.000], ["M9", 280.000, 73.000], ["M9", 280.000, 77.000], ["M9", 280.000, 81.000], ["M9", 270.000, 69.000], ["M9", 270.000, 73.000], ["M9", 270.000, 77.000], ["M9", 270.000, 81.000], ["M9", 280.000, 119.000], ["M9", 280.000, 123.000], ["M9", 280.000, 127.000], ["M9", 280.000, 131.000], ["M9", 270.000, 119.000], ["M9", 270.000, 123.000], ["M9", 270.000, 127.000], ["M9", 270.000, 131.000], ["M9", 280.000, 169.000], ["M9", 280.000, 173.000], ["M9", 280.000, 177.000], ["M9", 280.000, 181.000], ["M9", 270.000, 169.000], ["M9", 270.000, 173.000], ["M9", 270.000, 177.000], ["M9", 270.000, 181.000], ["M9", 280.000, 219.000], ["M9", 280.000, 223.000], ["M9", 280.000, 227.000], ["M9", 280.000, 231.000], ["M9", 270.000, 219.000], ["M9", 270.000, 223.000], ["M9", 270.000, 227.000], ["M9", 270.000, 231.000], ["M9", 280.000, 269.000], ["M9", 280.000, 273.000], ["M9", 280.000, 277.000], ["M9", 280.000, 281.000], ["M9", 270.000, 269.000], ["M9", 270.000, 273.000], ["M9", 270.000, 277.000], ["M9", 270.000, 281.000], ["M9", 330.000, 19.000], ["M9", 330.000, 23.000], ["M9", 330.000, 27.000], ["M9", 330.000, 31.000], ["M9", 320.000, 19.000], ["M9", 320.000, 23.000], ["M9", 320.000, 27.000], ["M9", 320.000, 31.000], ["M9", 330.000, 69.000], ["M9", 330.000, 73.000], ["M9", 330.000, 77.000], ["M9", 330.000, 81.000], ["M9", 320.000, 69.000], ["M9", 320.000, 73.000], ["M9", 320.000, 77.000], ["M9", 320.000, 81.000], ["M9", 330.000, 119.000], ["M9", 330.000, 123.000], ["M9", 330.000, 127.000], ["M9", 330.000, 131.000], ["M9", 320.000, 119.000], ["M9", 320.000, 123.000], ["M9", 320.000, 127.000], ["M9", 320.000, 131.000], ["M9", 330.000, 169.000], ["M9", 330.000, 173.000], ["M9", 330.000, 177.000], ["M9", 330.000, 181.000], ["M9", 320.000, 169.000], ["M9", 320.000, 173.000], ["M9", 320.000, 177.000], ["M9", 320.000, 181.000], ["M9", 330.000, 219.000], ["M9", 330.000, 223.000], ["M9", 330.000, 227.000], ["M9", 330.000, 231.000], ["M9", 320.000, 219.000], ["M9", 320.000, 223.000], ["M9", 320.000, 227.000], ["M9", 320.000, 231.000], ["M9", 330.000, 269.000], ["M9", 330.000, 273.000], ["M9", 330.000, 277.000], ["M9", 330.000, 281.000], ["M9", 320.000, 269.000], ["M9", 320.000, 273.000], ["M9", 320.000, 277.000], ["M9", 320.000, 281.000], ["M9", 380.000, 19.000], ["M9", 380.000, 23.000], ["M9", 380.000, 27.000], ["M9", 380.000, 31.000], ["M9", 370.000, 19.000], ["M9", 370.000, 23.000], ["M9", 370.000, 27.000], ["M9", 370.000, 31.000], ["M9", 380.000, 69.000], ["M9", 380.000, 73.000], ["M9", 380.000, 77.000], ["M9", 380.000, 81.000], ["M9", 370.000, 69.000], ["M9", 370.000, 73.000], ["M9", 370.000, 77.000], ["M9", 370.000, 81.000], ["M9", 380.000, 119.000], ["M9", 380.000, 123.000], ["M9", 380.000, 127.000], ["M9", 380.000, 131.000], ["M9", 370.000, 119.000], ["M9", 370.000, 123.000], ["M9", 370.000, 127.000], ["M9", 370.000, 131.000], ["M9", 380.000, 169.000], ["M9", 380.000, 173.000], ["M9", 380.000, 177.000], ["M9", 380.000, 181.000], ["M9", 370.000, 169.000], ["M9", 370.000, 173.000], ["M9", 370.000, 177.000], ["M9", 370.000, 181.000], ["M9", 380.000, 219.000], ["M9", 380.000, 223.000], ["M9", 380.000, 227.000], ["M9", 380.000, 231.000], ["M9", 370.000, 219.000], ["M9", 370.000, 223.000], ["M9", 370.000, 227.000], ["M9", 370.000, 231.000], ["M9", 380.000, 269.000], ["M9", 380.000, 273.000], ["M9", 380.000, 277.000], ["M9", 380.000, 281.000], ["M9", 370.000, 269.000], ["M9", 370.000, 273.000], ["M9", 370.000, 277.000], ["M9", 370.000, 281.000], ["M9", 430.000, 19.000], ["M9", 430.000, 23.000], ["M9", 430.000, 27.000], ["M9", 430.000, 31.000], ["M9", 420.000, 19.000], ["M9", 420.000, 23.000], ["M9", 420.000, 27.000], ["M9", 420.000, 31.000], ["M9", 430.000, 69.000], ["M9", 430.000, 73.000], ["M9", 430.000, 77.000], ["M9", 430.000, 81.000], ["M9", 420.000, 69.000], ["M9", 420.000, 73.000], ["M9", 420.000, 77.000], ["M9", 420.000, 81.000], ["M9", 430.000, 119.000], ["M9", 430.000, 123.000], ["M9", 430.000, 127.000], ["M9", 430.000, 131.000], ["M9", 420.000, 119.000], ["M9", 420.000, 123.000], ["M9", 420.000, 127.000], ["M9", 420.000, 131.000], ["M9", 430.000, 169.000], ["M9", 430.000, 173.000], ["M9", 430.000, 177.000], ["M9", 430.000, 181.000], ["M9", 420.000, 169.000], ["M9", 420.000, 173.000], ["M9", 420.000, 177.000], ["M9", 420.000, 181.000], ["M9", 430.000, 219.000], ["M9", 430.000, 223.000], ["M9", 430.000, 227.000], ["M9", 430.000, 231.000], ["M9", 420.000, 219.000], ["M9", 420.000, 223.000], ["M9", 420.000, 227.000], ["M9", 420.000, 231.000], ["M9", 430.000, 269.000], ["M9", 430.000, 273.000], ["M9", 430.000, 277.000], ["M9", 430.000, 281.000], ["M9", 420.000, 269.000], ["M9", 420.000, 273.000], ["M9", 420.000, 277.000], ["M9", 420.000, 281.000], ["M9", 480.000, 19.000], ["M9", 480.000, 23.000], ["M9", 480.000, 27.000], ["M9", 480.000, 31.000], ["M9", 470.000, 19.000], ["M9", 470.000, 23.000], ["M9", 470.000, 27.000], ["M9", 470.000, 31.000], ["M9", 480.000, 69.000], ["M9", 480.000, 73.000], ["M9", 480.000, 77.000], ["M9", 480.000, 81.000], ["M9", 470.000, 69.000], ["M9", 470.000, 73.000], ["M9", 470.000, 77.000], ["M9", 470.000, 81.000], ["M9", 480.000, 119.000], ["M9", 480.000, 123.000], ["M9", 480.000, 127.000], ["M9", 480.000, 131.000], ["M9", 470.000, 119.000], ["M9", 470.000, 123.000], ["M9", 470.000, 127.000], ["M9", 470.000, 131.000], ["M9", 480.000, 169.000], ["M9", 480.000, 173.000], ["M9", 480.000, 177.000], ["M9", 480.000, 181.000], ["M9", 470.000, 169.000], ["M9", 470.000, 173.000], ["M9", 470.000, 177.000], ["M9", 470.000, 181.000], ["M9", 480.000, 219.000], ["M9", 480.000, 223.000], ["M9", 480.000, 227.000], ["M9", 480.000, 231.000], ["M9", 470.000, 219.000], ["M9", 470.000, 223.000], ["M9", 470.000, 227.000], ["M9", 470.000, 231.000], ["M9", 480.000, 269.000], ["M9", 480.000, 273.000], ["M9", 480.000, 277.000], ["M9", 480.000, 281.000], ["M9", 470.000, 269.000], ["M9", 470.000, 273.000], ["M9", 470.000, 277.000], ["M9", 470.000, 281.000]]
sources.VSS = [["M9", 55.000, 44.000], ["M9", 55.000, 48.000], ["M9", 55.000, 52.000], ["M9", 55.000, 56.000], ["M9", 45.000, 44.000], ["M9", 45.000, 48.000], ["M9", 45.000, 52.000], ["M9", 45.000, 56.000], ["M9", 55.000, 94.000], ["M9", 55.000, 98.000], ["M9", 55.000, 102.000], ["M9", 55.000, 106.000], ["M9", 45.000, 94.000], ["M9", 45.000, 98.000], ["M9", 45.000, 102.000], ["M9", 45.000, 106.000], ["M9", 55.000, 144.000], ["M9", 55.000, 148.000], ["M9", 55.000, 152.000], ["M9", 55.000, 156.000], ["M9", 45.000, 144.000], ["M9", 45.000, 148.000], ["M9", 45.000, 152.000], ["M9", 45.000, 156.000], ["M9", 55.000, 194.000], ["M9", 55.000, 198.000], ["M9", 55.000, 202.000], ["M9", 55.000, 206.000], ["M9", 45.000, 194.000], ["M9", 45.000, 198.000], ["M9", 45.000, 202.000], ["M9", 45.000, 206.000], ["M9", 55.000, 244.000], ["M9", 55.000, 248.000], ["M9", 55.000, 252.000], ["M9", 55.000, 256.000], ["M9", 45.000, 244.000], ["M9", 45.000, 248.000], ["M9", 45.000, 252.000], ["M9", 45.000, 256.000], ["M9", 105.000, 44.000], ["M9", 105.000, 48.000], ["M9", 105.000, 52.000], ["M9", 105.000, 56.000], ["M9", 95.000, 44.000], ["M9", 95.000, 48.000], ["M9", 95.000, 52.000], ["M9", 95.000, 56.000], ["M9", 105.000, 94.000], ["M9", 105.000, 98.000], ["M9", 105.000, 102.000], ["M9", 105.000, 106.000], ["M9", 95.000, 94.000], ["M9", 95.000, 98.000], ["M9", 95.000, 102.000], ["M9", 95.000, 106.000], ["M9", 105.000, 144.000], ["M9", 105.000, 148.000], ["M9", 105.000, 152.000], ["M9", 105.000, 156.000], ["M9", 95.000, 144.000], ["M9", 95.000, 148.000], ["M9", 95.000, 152.000], ["M9", 95.000, 156.000], ["M9", 105.000, 194.000], ["M9", 105.000, 198.000], ["M9", 105.000, 202.000], ["M9", 105.000, 206.000], ["M9", 95.000, 194.000], ["M9", 95.000, 198.000], ["M9", 95.000, 202.000], ["M9", 95.000, 206.000], ["M9", 105.000, 244.000], ["M9", 105.000, 248.000], ["M9", 105.000, 252.000], ["M9", 105.000, 256.000], ["M9", 95.000, 244.000], ["M9", 95.000, 248.000], ["M9", 95.000, 252.000], ["M9", 95.000, 256.000], ["M9", 155.000, 44.000], ["M9", 155.000, 48.000], ["M9", 155.000, 52.000], ["M9", 155.000, 56.000], ["M9", 145.000, 44.000], ["M9", 145.000, 48.000], ["M9", 145.000, 52.000], ["M9", 145.000, 56.000], ["M9", 155.000, 94.000], ["M9", 155.000, 98.000], ["M9", 155.000, 102.000], ["M9", 155.000, 106.000], ["M9", 145.000, 94.000], ["M9", 145.000, 98.000], ["M9", 145.000, 102.000], ["M9", 145.000, 106.000], ["M9", 155.000, 144.000], ["M9", 155.000, 148.000], ["M9", 155.000, 152.000], ["M9", 155.000, 156.000], ["M9", 145.000, 144.000], ["M9", 145.000, 148.000], ["M9", 145.000, 152.000], ["M9", 145.000, 156.000], ["M9", 155.000, 194.000], ["M9", 155.000, 198.000], ["M9", 155.000, 202.000], ["M9", 155.000, 206.000], ["M9", 145.000, 194.000], ["M9", 145.000, 198.000], ["M9", 145.000, 202.000], ["M9", 145.000, 206.000], ["M9", 155.000, 244.000], ["M9", 155.000, 248.000], ["M9", 155.000, 252.000], ["M9", 155.000, 256.000], ["M9", 145.000, 244.000], ["M9", 145.000, 248.000], ["M9", 145.000, 252.000], ["M9", 145.000, 256.000], ["M9", 205.000, 44.000], ["M9", 205.000, 48.000], ["M9", 205.000, 52.000], ["M9", 205.000, 56.000], ["M9", 195.000, 44.000], ["M9", 195.000, 48.000], ["M9", 195.000, 52.000], ["M9", 195.000, 56.000], ["M9", 205.000, 94.000], ["M9", 205.000, 98.000], ["M9", 205.000, 102.000], ["M9", 205.000, 106.000], ["M9", 195.000, 94.000], ["M9", 195.000, 98.000], ["M9", 195.000, 102.000], ["M9", 195.000, 106.000], ["M9", 205.000, 144.000], ["M9", 205.000, 148.000], ["M9", 205.000, 152.000], ["M9", 205.000, 156.000], ["M9", 195.000, 144.000], ["M9", 195.000, 148.000], ["M9", 195.000, 152.000], ["M9", 195.000, 156.000], ["M9", 205.000, 194.000], ["M9", 205.000, 198.000], ["M9", 205.000, 202.000], ["M9", 205.000, 206.000], ["M9", 195.000, 194.000], ["M9", 195.000, 198.000], ["M9", 195.000, 202.000], ["M9", 195.000, 206.000], ["M9", 205.000, 244.000], ["M9", 205.000, 248.000], ["M9", 205.000, 252.000], ["M9", 205.000, 256.000], ["M9", 195.000, 244.000], ["M9", 195.000, 248.000], ["M9", 195.000, 252.000], ["M9", 195.000, 256.000], ["M9", 255.000, 44.000], ["M9", 255.000, 48.000], ["M9", 255.000, 52.000], ["M9", 255.000, 56.000], ["M9", 245.000, 44.000], ["M9", 245.000, 48.000], ["M9", 245.000, 52.000], ["M9", 245.000, 56.000], ["M9", 255.000, 94.000], ["M9", 255.000, 98.000], ["M9", 255.000, 102.000], ["M9", 255.000, 106.000], ["M9", 245.000, 94.000], ["M9", 245.000, 98.000], ["M9", 245.000, 102.000], ["M9", 245.000, 106.000], ["M9", 255.000, 144.000], ["M9", 255.000, 148.000], ["M9", 255.000, 152.000], ["M9", 255.000, 156.000], ["M9", 245.000, 144.000], ["M9", 245.000, 148.000], ["M9", 245.000, 152.000], ["M9", 245.000, 156.000], ["M9", 255.000, 194.000], ["M9", 255.000, 198.000], ["M9", 255.000, 202.000], ["M9", 255.000, 206.000], ["M9", 245.000, 194.000], ["M9", 245.000, 198.000], ["M9", 245.000, 202.000], ["M9", 245.000, 206.000], ["M9", 255.000, 244.000], ["M9", 255.000, 248.000], ["M9", 255.000, 252.000], ["M9", 255.000, 256.000], ["M9", 245.000, 244.000], ["M9", 245.000, 248.000], ["M9", 245.000, 252.000], ["M9", 245.000, 256.000], ["M9", 305.000, 44.000], ["M9", 305.000, 48.000], ["M9", 305.000, 52.000], ["M9", 305.000, 56.000], ["M9", 295.000, 44.000], ["M9", 295.000, 48.000], ["M9", 295.000, 52.000], ["M9", 295.000, 56.000], ["M9", 305.000, 94.000], ["M9", 305.000, 98.000], ["M9", 305.000, 102.000], ["M9", 305.000, 106.000], ["M9", 295.000, 94.000], ["M9", 295.000, 98.000], ["M9", 295.000, 102.000], ["M9", 295.000, 106.000], ["M9", 305.000, 144.000], ["M9", 305.000, 148.000], ["M9", 305.000, 152.000], ["M9", 305.000, 156.000], ["M9", 295.000, 144.000], ["M9", 295.000, 148.000], ["M9", 295.000, 152.000], ["M9", 295.000, 156.000], ["M9", 305.000, 194.000], ["M9", 305.000, 198.000], ["M9", 305.000, 202.000], ["M9", 305.000, 206.000], ["M9", 295.000, 194.000], ["M9", 295.000, 198.000], ["M9", 295.000, 202.000], ["M9", 295.000, 206.000], ["M9", 305.000, 244.000], ["M9", 305.000, 248.000], ["M9", 305.000, 252.000], ["M9", 305.000, 256.000], ["M9", 295.000, 244.000], ["M9", 295.000, 248.000], ["M9", 295.000, 252.000], ["M9", 295.000, 256.000], ["M9", 355.000, 44.000], ["M9", 355.000, 48.000], ["M9", 355.000, 52.000], ["M9", 355.000, 56.000], ["M9", 345.000, 44.000], ["M9", 345.000, 48.000], ["M9", 345.000, 52.000], ["M9", 345.000, 56.000], ["M9", 355.000, 94.000], ["M9", 355.000, 98.000], ["M9", 355.000, 102.000], ["M9", 355.000, 106.000], ["M9", 345.000, 94.000], ["M9", 345.000, 98.000], ["M9", 345.000, 102.000], ["M9", 345.000, 106.000], ["M9", 355.000, 144.000], ["M9", 355.000, 148.000], ["M9", 355.000, 152.000], ["M9", 355.000, 156.000], ["M9", 345.000, 144.000], ["M9", 345.000, 148.000], ["M9", 345.000, 152.000], ["M9", 345.000, 156.000], ["M9", 355.000, 194.000], ["M9", 355.000, 198.000], ["M9", 355.000, 202.000], ["M9", 355.000, 206.000], ["M9", 345.000, 194.000], ["M9", 345.000, 198.000], ["M9", 345.000, 202.000], ["M9", 345.000, 206.000], ["M9", 355.000, 244.000], ["M9", 355.000, 248.000], ["M9", 355.000, 252.000], ["M9", 355.000, 256.000], ["M9", 345.000, 244.000], ["M9", 345.000, 248.000], ["M9", 345.000, 252.000], ["M9", 345.000, 256.000], ["M9", 405.000, 44.000], ["M9", 405.000, 48.000], ["M9", 405.000, 52.000], ["M9", 405.000, 56.000], ["M9", 395.000, 44.000], ["M9", 395.000, 48.000], ["M9", 395.000, 52.000], ["M9", 395.000, 56.000], ["M9", 405.000, 94.000], ["M9", 405.000, 98.000], ["M9", 405.000, 102.000], ["M9", 405.000, 106.000], ["M9", 395.000, 94.000], ["M9", 395.000, 98.000], ["M9", 395.000, 102.000], ["M9", 395.000, 106.000], ["M9", 405.000, 144.000], ["M9", 405.000, 148.000], ["M9", 405.000, 152.000], ["M9", 405.000, 156.000], ["M9", 395.000, 144.000], ["M9", 395.000, 148.000], ["M9", 395.000, 152.000], ["M9", 395.000, 156.000], ["M9", 405.000, 194.000], ["M9", 405.000, 198.000], ["M9", 405.000, 202.000], ["M9", 405.000, 206.000], ["M9", 395.000, 194.000], ["M9", 395.000, 198.000], ["M9", 395.000, 202.000], ["M9", 395.000, 206.000], ["M9", 405.000, 244.000], ["M9", 405.000, 248.000], ["M9", 405.000, 252.000], ["M9", 405.000, 256.000], ["M9", 395.000, 244.000], ["M9", 395.000, 248.000], ["M9", 395.000, 252.000], ["M9", 395.000, 256.000], ["M9", 455.000, 44.000], ["M9", 455.000, 48.000], ["M9", 455.000, 52.000], ["M9", 455.000, 56.000], ["M9", 445.000, 44.000], ["M9", 445.000, 48.000], ["M9", 445.000, 52.000], ["M9", 445.000, 56.000], ["M9", 455.000, 94.000], ["M9", 455.000, 98.000], ["M9", 455.000, 102.000], ["M9", 455.000, 106.000], ["M9", 445.000, 94.000], ["M9", 445.000, 98.000], ["M9", 445.000, 102.000], ["M9", 445.000, 106.000], ["M9", 455.000, 144.000], ["M9", 455.000, 148.000], ["M9", 455.000, 152.000], ["M9", 455.000, 156.000], ["M9", 445.000, 144.000], ["M9", 445.000, 148.000], ["M9", 445.000, 152.000], ["M9", 445.000, 156.000], ["M9", 455.000, 194.000], ["M9", 455.000, 198.000], ["M9", 455.000, 202.000], ["M9", 455.000, 206.000], ["M9", 445.000, 194.000], ["M9", 445.000, 198.000], ["M9", 445.000, 202.000], ["M9", 445.000, 206.000], ["M9", 455.000, 244.000], ["M9", 455.000, 248.000], ["M9", 455.000, 252.000], ["M9", 455.000, 256.000], ["M9", 445.000, 244.000], ["M9", 445.000, 248.000], ["M9", 445.000, 252.000], ["M9", 445.000, 256.000], ["M9", 505.000, 44.000], ["M9", 505.000, 48.000], ["M9", 505.000, 52.000], ["M9", 505.000, 56.000], ["M9", 495.000, 44.000], ["M9", 495.000, 48.000], ["M9", 495.000, 52.000], ["M9", 495.000, 56.000], ["M9", 505.000, 94.000], ["M9", 505.000, 98.000], ["M9", 505.000, 102.000], ["M9", 505.000, 106.000], ["M9", 495.000, 94.000], ["M9", 495.000, 98.000], ["M9", 495.000, 102.000], ["M9", 495.000, 106.000], ["M9", 505.000, 144.000], ["M9", 505.000, 148.000], ["M9", 505.000, 152.000], ["M9", 505.000, 156.000], ["M9", 495.000, 144.000], ["M9", 495.000, 148.000], ["M9", 495.000, 152.000], ["M9", 495.000, 156.000], ["M9", 505.000, 194.000], ["M9", 505.000, 198.000], ["M9", 505.000, 202.000], ["M9", 505.000, 206.000], ["M9", 495.000, 194.000], ["M9", 495.000, 198.000], ["M9", 495.000, 202.000], ["M9", 495.000, 206.000], ["M9", 505.000, 244.000], ["M9", 505.000, 248.000], ["M9", 505.000, 252.000], ["M9", 505.000, 256.000], ["M9", 495.000, 244.000], ["M9", 495.000, 248.000], ["M9", 495.000, 252.000], ["M9", 495.000, 256.000]]
