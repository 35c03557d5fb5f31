# Bump sites of the top level, on its M9 straps, written by flow/openroad/top_grid.tcl
[power]
sources.VDD = [
  ["M9", 39.200, 5.500],
  ["M9", 39.200, 9.500],
  ["M9", 39.200, 13.500],
  ["M9", 39.200, 17.500],
  ["M9", 39.200, 21.500],
  ["M9", 39.200, 45.500],
  ["M9", 39.200, 49.500],
  ["M9", 39.200, 53.500],
  ["M9", 39.200, 57.500],
  ["M9", 39.200, 61.500],
  ["M9", 39.200, 85.500],
  ["M9", 39.200, 89.500],
  ["M9", 39.200, 93.500],
  ["M9", 39.200, 97.500],
  ["M9", 39.200, 101.500],
  ["M9", 79.200, 5.500],
  ["M9", 79.200, 9.500],
  ["M9", 79.200, 13.500],
  ["M9", 79.200, 17.500],
  ["M9", 79.200, 21.500],
  ["M9", 79.200, 45.500],
  ["M9", 79.200, 49.500],
  ["M9", 79.200, 53.500],
  ["M9", 79.200, 57.500],
  ["M9", 79.200, 61.500],
  ["M9", 79.200, 85.500],
  ["M9", 79.200, 89.500],
  ["M9", 79.200, 93.500],
  ["M9", 79.200, 97.500],
  ["M9", 79.200, 101.500],
  ["M9", 119.200, 5.500],
  ["M9", 119.200, 9.500],
  ["M9", 119.200, 13.500],
  ["M9", 119.200, 17.500],
  ["M9", 119.200, 21.500],
  ["M9", 119.200, 45.500],
  ["M9", 119.200, 49.500],
  ["M9", 119.200, 53.500],
  ["M9", 119.200, 57.500],
  ["M9", 119.200, 61.500],
  ["M9", 119.200, 85.500],
  ["M9", 119.200, 89.500],
  ["M9", 119.200, 93.500],
  ["M9", 119.200, 97.500],
  ["M9", 119.200, 101.500],
  ["M9", 159.200, 5.500],
  ["M9", 159.200, 9.500],
  ["M9", 159.200, 13.500],
  ["M9", 159.200, 17.500],
  ["M9", 159.200, 21.500],
  ["M9", 159.200, 45.500],
  ["M9", 159.200, 49.500],
  ["M9", 159.200, 53.500],
  ["M9", 159.200, 57.500],
  ["M9", 159.200, 61.500],
  ["M9", 159.200, 85.500],
  ["M9", 159.200, 89.500],
  ["M9", 159.200, 93.500],
  ["M9", 159.200, 97.500],
  ["M9", 159.200, 101.500],
  ["M9", 199.200, 5.500],
  ["M9", 199.200, 9.500],
  ["M9", 199.200, 13.500],
  ["M9", 199.200, 17.500],
  ["M9", 199.200, 21.500],
  ["M9", 199.200, 45.500],
  ["M9", 199.200, 49.500],
  ["M9", 199.200, 53.500],
  ["M9", 199.200, 57.500],
  ["M9", 199.200, 61.500],
  ["M9", 199.200, 85.500],
  ["M9", 199.200, 89.500],
  ["M9", 199.200, 93.500],
  ["M9", 199.200, 97.500],
  ["M9", 199.200, 101.500],
  ["M9", 239.200, 5.500],
  ["M9", 239.200, 9.500],
  ["M9", 239.200, 13.500],
  ["M9", 239.200, 17.500],
  ["M9", 239.200, 21.500],
  ["M9", 239.200, 45.500],
  ["M9", 239.200, 49.500],
  ["M9", 239.200, 53.500],
  ["M9", 239.200, 57.500],
  ["M9", 239.200, 61.500],
  ["M9", 239.200, 85.500],
  ["M9", 239.200, 89.500],
  ["M9", 239.200, 93.500],
  ["M9", 239.200, 97.500],
  ["M9", 239.200, 101.500],
  ["M9", 279.200, 5.500],
  ["M9", 279.200, 9.500],
  ["M9", 279.200, 13.500],
  ["M9", 279.200, 17.500],
  ["M9", 279.200, 21.500],
  ["M9", 279.200, 45.500],
  ["M9", 279.200, 49.500],
  ["M9", 279.200, 53.500],
  ["M9", 279.200, 57.500],
  ["M9", 279.200, 61.500],
  ["M9", 279.200, 85.500],
  ["M9", 279.200, 89.500],
  ["M9", 279.200, 93.500],
  ["M9", 279.200, 97.500],
  ["M9", 279.200, 101.500],
  ["M9", 319.200, 5.500],
  ["M9", 319.200, 9.500],
  ["M9", 319.200, 13.500],
  ["M9", 319.200, 17.500],
  ["M9", 319.200, 21.500],
  ["M9", 319.200, 45.500],
  ["M9", 319.200, 49.500],
  ["M9", 319.200, 53.500],
  ["M9", 319.200, 57.500],
  ["M9", 319.200, 61.500],
  ["M9", 319.200, 85.500],
  ["M9", 319.200, 89.500],
  ["M9", 319.200, 93.500],
  ["M9", 319.200, 97.500],
  ["M9", 319.200, 101.500],
  ["M9", 359.200, 5.500],
  ["M9", 359.200, 9.500],
  ["M9", 359.200, 13.500],
  ["M9", 359.200, 17.500],
  ["M9", 359.200, 21.500],
  ["M9", 359.200, 45.500],
  ["M9", 359.200, 49.500],
  ["M9", 359.200, 53.500],
  ["M9", 359.200, 57.500],
  ["M9", 359.200, 61.500],
  ["M9", 359.200, 85.500],
  ["M9", 359.200, 89.500],
  ["M9", 359.200, 93.500],
  ["M9", 359.200, 97.500],
  ["M9", 359.200, 101.500],
  ["M9", 399.200, 5.500],
  ["M9", 399.200, 9.500],
  ["M9", 399.200, 13.500],
  ["M9", 399.200, 17.500],
  ["M9", 399.200, 21.500],
  ["M9", 399.200, 45.500],
  ["M9", 399.200, 49.500],
  ["M9", 399.200, 53.500],
  ["M9", 399.200, 57.500],
  ["M9", 399.200, 61.500],
  ["M9", 399.200, 85.500],
  ["M9", 399.200, 89.500],
  ["M9", 399.200, 93.500],
  ["M9", 399.200, 97.500],
  ["M9", 399.200, 101.500],
  ["M9", 439.200, 5.500],
  ["M9", 439.200, 9.500],
  ["M9", 439.200, 13.500],
  ["M9", 439.200, 17.500],
  ["M9", 439.200, 21.500],
  ["M9", 439.200, 45.500],
  ["M9", 439.200, 49.500],
  ["M9", 439.200, 53.500],
  ["M9", 439.200, 57.500],
  ["M9", 439.200, 61.500],
  ["M9", 439.200, 85.500],
  ["M9", 439.200, 89.500],
  ["M9", 439.200, 93.500],
  ["M9", 439.200, 97.500],
  ["M9", 439.200, 101.500],
  ["M9", 479.200, 5.500],
  ["M9", 479.200, 9.500],
  ["M9", 479.200, 13.500],
  ["M9", 479.200, 17.500],
  ["M9", 479.200, 21.500],
  ["M9", 479.200, 45.500],
  ["M9", 479.200, 49.500],
  ["M9", 479.200, 53.500],
  ["M9", 479.200, 57.500],
  ["M9", 479.200, 61.500],
  ["M9", 479.200, 85.500],
  ["M9", 479.200, 89.500],
  ["M9", 479.200, 93.500],
  ["M9", 479.200, 97.500],
  ["M9", 479.200, 101.500],
  ["M9", 519.200, 5.500],
  ["M9", 519.200, 9.500],
  ["M9", 519.200, 13.500],
  ["M9", 519.200, 17.500],
  ["M9", 519.200, 21.500],
  ["M9", 519.200, 45.500],
  ["M9", 519.200, 49.500],
  ["M9", 519.200, 53.500],
  ["M9", 519.200, 57.500],
  ["M9", 519.200, 61.500],
  ["M9", 519.200, 85.500],
  ["M9", 519.200, 89.500],
  ["M9", 519.200, 93.500],
  ["M9", 519.200, 97.500],
  ["M9", 519.200, 101.500],
  ["M9", 559.200, 5.500],
  ["M9", 559.200, 9.500],
  ["M9", 559.200, 13.500],
  ["M9", 559.200, 17.500],
  ["M9", 559.200, 21.500],
  ["M9", 559.200, 45.500],
  ["M9", 559.200, 49.500],
  ["M9", 559.200, 53.500],
  ["M9", 559.200, 57.500],
  ["M9", 559.200, 61.500],
  ["M9", 559.200, 85.500],
  ["M9", 559.200, 89.500],
  ["M9", 559.200, 93.500],
  ["M9", 559.200, 97.500],
  ["M9", 559.200, 101.500],
]
sources.VSS = [
  ["M9", 19.200, 25.500],
  ["M9", 19.200, 29.500],
  ["M9", 19.200, 33.500],
  ["M9", 19.200, 37.500],
  ["M9", 19.200, 41.500],
  ["M9", 19.200, 65.500],
  ["M9", 19.200, 69.500],
  ["M9", 19.200, 73.500],
  ["M9", 19.200, 77.500],
  ["M9", 19.200, 81.500],
  ["M9", 59.200, 25.500],
  ["M9", 59.200, 29.500],
  ["M9", 59.200, 33.500],
  ["M9", 59.200, 37.500],
  ["M9", 59.200, 41.500],
  ["M9", 59.200, 65.500],
  ["M9", 59.200, 69.500],
  ["M9", 59.200, 73.500],
  ["M9", 59.200, 77.500],
  ["M9", 59.200, 81.500],
  ["M9", 99.200, 25.500],
  ["M9", 99.200, 29.500],
  ["M9", 99.200, 33.500],
  ["M9", 99.200, 37.500],
  ["M9", 99.200, 41.500],
  ["M9", 99.200, 65.500],
  ["M9", 99.200, 69.500],
  ["M9", 99.200, 73.500],
  ["M9", 99.200, 77.500],
  ["M9", 99.200, 81.500],
  ["M9", 139.200, 25.500],
  ["M9", 139.200, 29.500],
  ["M9", 139.200, 33.500],
  ["M9", 139.200, 37.500],
  ["M9", 139.200, 41.500],
  ["M9", 139.200, 65.500],
  ["M9", 139.200, 69.500],
  ["M9", 139.200, 73.500],
  ["M9", 139.200, 77.500],
  ["M9", 139.200, 81.500],
  ["M9", 179.200, 25.500],
  ["M9", 179.200, 29.500],
  ["M9", 179.200, 33.500],
  ["M9", 179.200, 37.500],
  ["M9", 179.200, 41.500],
  ["M9", 179.200, 65.500],
  ["M9", 179.200, 69.500],
  ["M9", 179.200, 73.500],
  ["M9", 179.200, 77.500],
  ["M9", 179.200, 81.500],
  ["M9", 219.200, 25.500],
  ["M9", 219.200, 29.500],
  ["M9", 219.200, 33.500],
  ["M9", 219.200, 37.500],
  ["M9", 219.200, 41.500],
  ["M9", 219.200, 65.500],
  ["M9", 219.200, 69.500],
  ["M9", 219.200, 73.500],
  ["M9", 219.200, 77.500],
  ["M9", 219.200, 81.500],
  ["M9", 259.200, 25.500],
  ["M9", 259.200, 29.500],
  ["M9", 259.200, 33.500],
  ["M9", 259.200, 37.500],
  ["M9", 259.200, 41.500],
  ["M9", 259.200, 65.500],
  ["M9", 259.200, 69.500],
  ["M9", 259.200, 73.500],
  ["M9", 259.200, 77.500],
  ["M9", 259.200, 81.500],
  ["M9", 299.200, 25.500],
  ["M9", 299.200, 29.500],
  ["M9", 299.200, 33.500],
  ["M9", 299.200, 37.500],
  ["M9", 299.200, 41.500],
  ["M9", 299.200, 65.500],
  ["M9", 299.200, 69.500],
  ["M9", 299.200, 73.500],
  ["M9", 299.200, 77.500],
  ["M9", 299.200, 81.500],
  ["M9", 339.200, 25.500],
  ["M9", 339.200, 29.500],
  ["M9", 339.200, 33.500],
  ["M9", 339.200, 37.500],
  ["M9", 339.200, 41.500],
  ["M9", 339.200, 65.500],
  ["M9", 339.200, 69.500],
  ["M9", 339.200, 73.500],
  ["M9", 339.200, 77.500],
  ["M9", 339.200, 81.500],
  ["M9", 379.200, 25.500],
  ["M9", 379.200, 29.500],
  ["M9", 379.200, 33.500],
  ["M9", 379.200, 37.500],
  ["M9", 379.200, 41.500],
  ["M9", 379.200, 65.500],
  ["M9", 379.200, 69.500],
  ["M9", 379.200, 73.500],
  ["M9", 379.200, 77.500],
  ["M9", 379.200, 81.500],
  ["M9", 419.200, 25.500],
  ["M9", 419.200, 29.500],
  ["M9", 419.200, 33.500],
  ["M9", 419.200, 37.500],
  ["M9", 419.200, 41.500],
  ["M9", 419.200, 65.500],
  ["M9", 419.200, 69.500],
  ["M9", 419.200, 73.500],
  ["M9", 419.200, 77.500],
  ["M9", 419.200, 81.500],
  ["M9", 459.200, 25.500],
  ["M9", 459.200, 29.500],
  ["M9", 459.200, 33.500],
  ["M9", 459.200, 37.500],
  ["M9", 459.200, 41.500],
  ["M9", 459.200, 65.500],
  ["M9", 459.200, 69.500],
  ["M9", 459.200, 73.500],
  ["M9", 459.200, 77.500],
  ["M9", 459.200, 81.500],
  ["M9", 499.200, 25.500],
  ["M9", 499.200, 29.500],
  ["M9", 499.200, 33.500],
  ["M9", 499.200, 37.500],
  ["M9", 499.200, 41.500],
  ["M9", 499.200, 65.500],
  ["M9", 499.200, 69.500],
  ["M9", 499.200, 73.500],
  ["M9", 499.200, 77.500],
  ["M9", 499.200, 81.500],
  ["M9", 539.200, 25.500],
  ["M9", 539.200, 29.500],
  ["M9", 539.200, 33.500],
  ["M9", 539.200, 37.500],
  ["M9", 539.200, 41.500],
  ["M9", 539.200, 65.500],
  ["M9", 539.200, 69.500],
  ["M9", 539.200, 73.500],
  ["M9", 539.200, 77.500],
  ["M9", 539.200, 81.500],
]
