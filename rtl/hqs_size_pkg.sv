// Slice size

package hqs_size_pkg;

  // Subscribers a slice, 128 to 640; the top and every slice take this value
  localparam int SUBSCRIBERS = 128;

endpackage
